# Router settings of the top, read by the routing stage behind read_db

# No edge cures against switching neighbours: no limit asks for them, and the kit's slew limit
# holds without them. The setting is kept in the database for the stages that follow.
set_signoff_parts -noise_cures 0

# Hold repair pads only the ends that miss its margin. By default it also pads ends that meet the
# margin by less than about 30 ps, which put 1,332 hold cells on paths that met hold at FF by 30 to
# 39 ps, most of them between the partitions' bo_data pins and the staging FIFOs' entries.
set route_hold_options {-hold_missed_only}
