# Wire values three times the partition's fit, which the RC-fit check must reject
set_wire_rc -signal -resistance 7.7E-02 -capacitance 4.2E-01
set_wire_rc -clock -resistance 5.3E-02 -capacitance 3.8E-01
