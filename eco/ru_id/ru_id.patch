diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -5,7 +5,9 @@
 before the RTL. A ``Branch`` takes the branch input one core cycle at a time, checks the burst
 framing and turns every accepted burst into one block: halfband decimation against the
 carrier's history, block exponent, noise-feedback quantizer and packing. ``Top`` adds the eCPRI
-header and the sequence number and splits each message into stream beats. The model is exact
+header and the sequence number and splits each message into stream beats. From release 1.3 it
+takes the unit ID (``Top(unit_id)``, 0 to 31), which goes into PC_ID's high byte above the
+branch. With ID 0 every message is that of release 1.2. The model is exact
 at block level, so it gives every word and beat and their order within a branch, but not the
 cycle on which they appear.
 
@@ -31,9 +33,12 @@
      - the same cases for another filter length, outside ``tests/cases``
    * - ``python3 model/make_latency_case.py``
      - writes the latency case into ``tests/cases``, and takes ``--check``, ``--taps`` and ``--out`` as above
+   * - ``python3 model/make_cases.py --unit-ids-only --out eco/ru_id/cases``
+     - writes only the cases with a nonzero unit ID, which release 1.3 keeps with its change (``make ru_id-cases``)
 
 The generator uses fixed seeds, integer arithmetic and one rounded sine table, so the files
-are the same on every machine.
+are the same on every machine. The files of the unit ID cases are generated too and are never
+edited by hand. Their first line names the generator and the ID.
 
 Test cases
 ----------
@@ -49,6 +54,13 @@
      - Branch 0 alone: an impulse (showing every coefficient), a step of 12000, a full-scale square wave that saturates the filter at both rails, then each kind of malformed burst followed at once by good bursts of other carriers, a malformed burst restarted by ``bi_first`` on its own carrier, strays, and whole and malformed bursts of a disabled carrier. Every carrier that went malformed then sends a burst that must use a zero history.
    * - ``latency``
      - One branch with every carrier enabled, in 372 scenarios apart by idle cycles. Each is a full burst of carrier j, a burst of carrier k cut after 1 to 31 samples by ``bi_first`` or by one idle cycle, and at once a full burst of carrier m, either a third carrier or j again. Before each, k's history is made valid by a full burst, or invalid by a malformed burst or by a ``CARRIER_ENABLE`` write that disables k and one that enables it again. j and m get a full burst each, so that m's load must read its history.
+   * - ``workload_id31``
+     - The messages of ``workload`` with unit ID 31, which sets every ID bit on every branch.
+   * - ``directed_id21``
+     - The messages of ``directed`` with unit ID 21 (binary 10101).
+
+A unit ID case changes only byte 4 of each message, so it is a messages file alone and takes the
+configuration, input, blocks and status of the case that it names.
 
 File formats
 ------------
@@ -77,6 +89,9 @@
    * - ``NAME_status.hex``
      - branch
      - 8 digits: {``STATUS_MALFORMED``, ``STATUS_DROPPED``} after the last block
+   * - ``NAME_idN_messages.hex``
+     - stream beat
+     - as ``NAME_messages.hex``, for the messages sent with unit ID N
 
 The latency case has its own files for one branch. ``latency_config.hex`` holds the 17 lines of
 branch 0 alone, and ``latency_status.hex`` one line. A line of ``latency_input.hex`` is 12 digits,
@@ -91,8 +106,8 @@
 before a scenario, 1 for j, 2 for m and 3 for k.
 
 Blocks and messages are listed branch by branch, each branch in its own order, because the
-order between branches is free. The branch field of a message is the PC_ID high byte, so a
-testbench can sort the stream by it. The null bytes of the last beat of a message are written
+order between branches is free. The branch field of a message is bits 2:0 of the PC_ID high
+byte, so a testbench can sort the stream by it. The null bytes of the last beat of a message are written
 as zero, and a testbench compares only the bytes that ``st_tkeep`` marks.
 
 The configuration is written through the ring before the first input cycle, and the input
diff -ruN a/model/iqc_model.py b/model/iqc_model.py
--- a/model/iqc_model.py
+++ b/model/iqc_model.py
@@ -37,6 +37,8 @@
 ECPRI_PAYLOAD_SIZE = 41
 SEQ_ID_LAST = 0x80
 BEAT_BYTES = 16
+UNIT_ID_BITS = 5
+BRANCH_BITS = 3
 
 
 # Sample words
@@ -186,13 +188,13 @@
 
 # eCPRI framing
 
-def ecpri_header(branch, carrier, sequence):
+def ecpri_header(branch, carrier, sequence, unit_id=0):
     return bytes([
         ECPRI_REVISION_BYTE,
         ECPRI_IQ_DATA,
         ECPRI_PAYLOAD_SIZE >> 8,
         ECPRI_PAYLOAD_SIZE & 0xFF,
-        branch,
+        unit_id << BRANCH_BITS | branch,
         carrier,
         sequence,
         SEQ_ID_LAST,
@@ -400,16 +402,24 @@
 
 
 class Top:
-    """Sequence counters and eCPRI framing; the order between branches is free."""
+    """Sequence counters and eCPRI framing; the order between branches is free.
 
-    def __init__(self):
+    unit_id is the unit ID that the framer took from RU_ID at the last core reset. It stands in
+    PC_ID's high byte above the branch, and 0 gives the headers of release 1.2.
+    """
+
+    def __init__(self, unit_id=0):
+        if not 0 <= unit_id < 1 << UNIT_ID_BITS:
+            raise ValueError(f"unit ID {unit_id} does not fit RU_ID's {UNIT_ID_BITS} bits")
+        self.unit_id = unit_id
         self.next_sequence = [[0] * CARRIERS for _ in range(BRANCHES)]
 
     def frame(self, branch, carrier, data):
         drop_count = data[BLOCK_BYTES]
         sequence = (self.next_sequence[branch][carrier] + drop_count) & 0xFF
         self.next_sequence[branch][carrier] = (sequence + 1) & 0xFF
-        return Message(branch, carrier, sequence, ecpri_header(branch, carrier, sequence) + data[:BLOCK_BYTES])
+        header = ecpri_header(branch, carrier, sequence, self.unit_id)
+        return Message(branch, carrier, sequence, header + data[:BLOCK_BYTES])
 
     def frame_branch(self, branch, blocks):
         return [self.frame(branch, block.carrier, block.data) for block in blocks if not block.dropped]
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1,5 +1,10 @@
 #!/usr/bin/env python3
-"""Write the test cases in tests/cases from the reference model."""
+"""Write the test cases in tests/cases from the reference model.
+
+The cases with a nonzero unit ID (NAME_idN_messages.hex) are generated files as well. The change
+that adds RU_ID keeps them in eco/ru_id/cases, and make copies them into tests/cases of its
+patched copy, where --check compares them like the rest.
+"""
 
 import argparse
 import math
@@ -198,9 +203,16 @@
     return case
 
 
+# Cases with a nonzero unit ID
+# The unit ID changes only PC_ID's high byte, so such a case is a messages file alone and takes
+# its configuration, input, blocks and status from the case of the same name. 31 sets every bit of
+# the ID and 21 every other one.
+UNIT_ID_CASES = (("workload", 31), ("directed", 21))
+
+
 # Running the model
 
-def run(case, taps):
+def run(case, taps, unit_id=0):
     branches = []
     for index in range(model.BRANCHES):
         branch = model.Branch(index, taps)
@@ -209,13 +221,23 @@
             branch.step(*cycle[index])
         branch.finish()
         branches.append(branch)
-    top = model.Top()
+    top = model.Top(unit_id)
     messages = [top.frame_branch(branch.index, branch.blocks) for branch in branches]
     return branches, messages
 
 
-def header(taps):
-    return f"// Generated by model/make_cases.py for TAPS {taps}; edit the generator, not this file.\n"
+def header(taps, unit_id=0):
+    source = f"TAPS {taps}" if unit_id == 0 else f"TAPS {taps} and unit ID {unit_id}"
+    return f"// Generated by model/make_cases.py for {source}; edit the generator, not this file.\n"
+
+
+def message_lines(messages):
+    lines = []
+    for branch_messages in messages:
+        for message in branch_messages:
+            for beat in message.beats:
+                lines.append(f"{message.branch:x}{int(beat.last):x}{beat.keep:04x}{beat.data:032x}")
+    return lines
 
 
 def render(case, taps):
@@ -243,12 +265,7 @@
                 lines.append(f"{branch.index:x}{block.carrier:x}{int(w == model.BLOCK_WORDS - 1):x}{word:016x}")
     text["blocks"] = lines
 
-    lines = []
-    for branch_messages in messages:
-        for message in branch_messages:
-            for beat in message.beats:
-                lines.append(f"{message.branch:x}{int(beat.last):x}{beat.keep:04x}{beat.data:032x}")
-    text["messages"] = lines
+    text["messages"] = message_lines(messages)
 
     text["status"] = [f"{branch.malformed_count:04x}{branch.dropped_count:04x}" for branch in branches]
     return {kind: header(taps) + "\n".join(lines) + "\n" for kind, lines in text.items()}, branches
@@ -288,20 +305,35 @@
         raise SystemExit(f"{case.name}: " + "; ".join(problems))
 
 
-def write_cases(folder, taps, quiet=False):
+def render_unit_id(case, taps, unit_id):
+    _, messages = run(case, taps, unit_id)
+    return header(taps, unit_id) + "\n".join(message_lines(messages)) + "\n"
+
+
+def write_file(folder, name, content):
+    if len(content) > SIZE_LIMIT:
+        raise SystemExit(f"{name} is {len(content)} bytes, over the limit")
+    (folder / name).write_text(content)
+    return name
+
+
+def write_cases(folder, taps, quiet=False, unit_ids_only=False):
     folder.mkdir(parents=True, exist_ok=True)
     written = []
     for case in (workload(), directed()):
-        files, branches = render(case, taps)
-        verify(case, branches)
-        for kind, content in files.items():
-            path = folder / f"{case.name}_{kind}.hex"
-            if len(content) > SIZE_LIMIT:
-                raise SystemExit(f"{path.name} is {len(content)} bytes, over the limit")
-            path.write_text(content)
-            written.append(path.name)
-        if not quiet:
-            print(summary(case, branches))
+        if not unit_ids_only:
+            files, branches = render(case, taps)
+            verify(case, branches)
+            for kind, content in files.items():
+                written.append(write_file(folder, f"{case.name}_{kind}.hex", content))
+            if not quiet:
+                print(summary(case, branches))
+        for name, unit_id in UNIT_ID_CASES:
+            if name == case.name:
+                content = render_unit_id(case, taps, unit_id)
+                written.append(write_file(folder, f"{case.name}_id{unit_id}_messages.hex", content))
+                if not quiet:
+                    print(f"{case.name}: messages with unit ID {unit_id}")
     return written
 
 
@@ -327,13 +359,14 @@
     parser.add_argument("--check", action="store_true", help="compare tests/cases with a fresh generation")
     parser.add_argument("--taps", type=int, default=model.TAPS, help="filter length for --out runs")
     parser.add_argument("--out", type=pathlib.Path, help="write to this folder instead of tests/cases")
+    parser.add_argument("--unit-ids-only", action="store_true", help="write only the cases with a nonzero unit ID")
     arguments = parser.parse_args()
 
     if arguments.taps != model.TAPS and arguments.out is None:
         parser.error("tests/cases holds the default TAPS only; give --out with --taps")
     if arguments.check:
         return check(model.TAPS)
-    write_cases(arguments.out or CASES, arguments.taps)
+    write_cases(arguments.out or CASES, arguments.taps, unit_ids_only=arguments.unit_ids_only)
     return 0
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -323,6 +323,23 @@
     assert top.next_sequence[3][11] == 0x06
 
 
+def test_unit_id_in_pc_id():
+    data = model.pack_block(5, [-1] * 16, [0] * 16, 0)
+    plain = model.Top().frame(6, 11, data).data
+    for unit_id in (0, 1, 10, 21, 31):
+        message = model.Top(unit_id).frame(6, 11, data)
+        assert message.branch == 6
+        assert message.data[4] == unit_id << 3 | 6
+        assert message.data[:4] + message.data[5:] == plain[:4] + plain[5:]
+    assert model.Top(31).frame(7, 0, data).data[4] == 0xFF
+    for unit_id in (-1, 32):
+        try:
+            model.Top(unit_id)
+        except ValueError:
+            continue
+        raise AssertionError(f"unit ID {unit_id} was taken")
+
+
 # Framing and history
 
 def reference_blocks(bursts, taps=model.TAPS):
@@ -455,6 +472,23 @@
     assert [(word >> 128 & 0xFFFF, word >> 144 & 1) for word in messages[:3]] == [(0xFFFF, 0), (0xFFFF, 0), (0x1FFF, 1)]
     assert messages[0] & 0xFFFF_FFFF_FFFF_FFFF == 0x8000_0000_2900_0010
 
+    # a case with a unit ID differs only in byte 4 of each header beat
+    for name, unit_id in make_cases.UNIT_ID_CASES:
+        if name != case.name:
+            continue
+        lines = make_cases.render_unit_id(case, model.TAPS, unit_id).splitlines()
+        assert lines[0].startswith("// Generated by model/make_cases.py") and f"unit ID {unit_id}" in lines[0]
+        plain = files["messages"].splitlines()[1:]
+        assert len(lines) - 1 == len(plain)
+        for n, (line, base) in enumerate(zip(lines[1:], plain)):
+            word = int(line, 16)
+            difference = word ^ int(base, 16)
+            if n % 3 == 0:
+                assert word >> 32 & 0xFF == unit_id << 3 | word >> 148
+                assert difference & ~(0xF8 << 32) == 0
+            else:
+                assert difference == 0
+
 
 def main():
     tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_") and callable(value)]
diff -ruN a/rtl/iqc_framer.sv b/rtl/iqc_framer.sv
--- a/rtl/iqc_framer.sv
+++ b/rtl/iqc_framer.sv
@@ -5,10 +5,13 @@
 // sent, the arbiter already holds the next branch in a second slot, so the next message's
 // header beat follows the last beat with no gap. The staging FIFOs reach the framer over two
 // active-low read buses, one from each half of the strip, which carry only the selected
-// FIFO's words. Selection, pops and beat formation all come from registers.
+// FIFO's words. Selection, pops and beat formation all come from registers. The unit ID in
+// the header comes from a copy of RU_ID that loads only while the core reset is asserted, so a
+// ring write or a ring reset alone never reaches a message until the next core reset.
 module iqc_framer (
   input  logic             clk,
   input  logic             rst,
+  input  logic [4:0]       ru_id,
 
   input  logic [7:0]       block_ready,
   output logic [7:0]       claim,
@@ -67,6 +70,17 @@
     end
   end
 
+  // Unit ID for the headers
+  // ru_id comes from the ring clock. It is static while the core reset is asserted, since
+  // software writes RU_ID only then.
+  logic [4:0] unit_id;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      unit_id <= ru_id;
+    end
+  end
+
   // Message slots
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -109,7 +123,7 @@
 
   always_comb begin
     if (current_beat[0]) begin
-      beat_data = {first_bus, SEQUENCE_TAIL, sequence_bus, 4'd0, carrier_bus, 5'd0, current_index, COMMON_HEADER};
+      beat_data = {first_bus, SEQUENCE_TAIL, sequence_bus, 4'd0, carrier_bus, unit_id, current_index, COMMON_HEADER};
     end else if (current_beat[1]) begin
       beat_data = {second_bus, first_bus};
     end else begin
diff -ruN a/rtl/iqc_top.sv b/rtl/iqc_top.sv
--- a/rtl/iqc_top.sv
+++ b/rtl/iqc_top.sv
@@ -99,13 +99,16 @@
   logic [8:0][31:0] ring_data;
   logic [8:0][8:0]  scan_chain;
 
+  logic [4:0]       ru_id;
+
   iqc_top_ring_node u_ring_node (
     .clk            (ring_clk),
     .rst            (ring_rst),
     .ring_in_valid  (ring_in_valid),
     .ring_in_data   (ring_in_data),
     .ring_out_valid (ring_valid[0]),
-    .ring_out_data  (ring_data[0])
+    .ring_out_data  (ring_data[0]),
+    .ru_id          (ru_id)
   );
 
   assign ring_out_valid = ring_valid[8];
@@ -544,6 +547,7 @@
   iqc_framer u_framer (
     .clk              (core_clk),
     .rst              (core_rst),
+    .ru_id            (ru_id),
     .block_ready      (block_ready),
     .claim            (claim),
     .next_select      (next_select),
diff -ruN a/rtl/iqc_top_ring_node.sv b/rtl/iqc_top_ring_node.sv
--- a/rtl/iqc_top_ring_node.sv
+++ b/rtl/iqc_top_ring_node.sv
@@ -1,19 +1,21 @@
 // Top node of the register ring (hop 0)
 //
 // The node registers every flit once. It performs an access with hop count zero and done
-// clear, and it does so whatever the state of the core reset, because its two registers
-// live on the ring clock alone.
+// clear, and it does so whatever the state of the core reset, because its registers live on
+// the ring clock alone. RU_ID is cleared by the ring reset only.
 module iqc_top_ring_node (
   input  logic        clk,
   input  logic        rst,
   input  logic        ring_in_valid,
   input  logic [31:0] ring_in_data,
   output logic        ring_out_valid,
-  output logic [31:0] ring_out_data
+  output logic [31:0] ring_out_data,
+  output logic [4:0]  ru_id
 );
 
   localparam logic [15:0] NODE_ID      = 16'h4951;
   localparam logic [9:0]  REG_NODE_ID  = 10'h000;
+  localparam logic [9:0]  REG_RU_ID    = 10'h001;
   localparam logic [9:0]  REG_SCRATCH  = 10'h00F;
 
   // Flit fields
@@ -39,6 +41,7 @@
   always_comb begin
     case (flit_register)
       REG_NODE_ID: read_value = NODE_ID;
+      REG_RU_ID:   read_value = {11'd0, ru_id};
       REG_SCRATCH: read_value = scratch;
       default:     read_value = 16'd0;
     endcase
@@ -61,6 +64,7 @@
       ring_out_valid <= 1'b0;
       ring_out_data  <= 32'd0;
       scratch        <= 16'd0;
+      ru_id          <= 5'd0;
     end else begin
       ring_out_valid <= ring_in_valid;
       if (ring_in_valid) begin
@@ -69,6 +73,9 @@
       if (perform && flit_write && flit_register == REG_SCRATCH) begin
         scratch <= flit_data;
       end
+      if (perform && flit_write && flit_register == REG_RU_ID) begin
+        ru_id <= flit_data[4:0];
+      end
     end
   end
 
diff -ruN a/tb/iqc_gate_probe.sv b/tb/iqc_gate_probe.sv
--- a/tb/iqc_gate_probe.sv
+++ b/tb/iqc_gate_probe.sv
@@ -1,17 +1,20 @@
 // Probe of the branch gate's enable, for our own gate runs of the partition testbench
 module iqc_gate_probe (
-  input logic ENA
+  input logic ENA,
+  input logic SE
 );
 
   initial begin
     iqc_tb_pkg::gate_probes++;
   end
 
-  always @(ENA) begin
-    iqc_tb_pkg::gate_probe_enable = ENA;
+  // The cell latches ENA or SE, so a test enable stuck high keeps the gated clock running while
+  // ENA alone still looks right.
+  always @(ENA or SE) begin
+    iqc_tb_pkg::gate_probe_enable = ENA | SE;
   end
 
 endmodule
 
 // Sign-off builds leave this file out, because there a testbench may not reach inside the design
-bind ICGx2_ASAP7_75t_R iqc_gate_probe u_gate_probe (.ENA(ENA));
+bind ICGx2_ASAP7_75t_R iqc_gate_probe u_gate_probe (.ENA(ENA), .SE(SE));
diff -ruN a/tb/iqc_tb_pkg.sv b/tb/iqc_tb_pkg.sv
--- a/tb/iqc_tb_pkg.sv
+++ b/tb/iqc_tb_pkg.sv
@@ -29,6 +29,14 @@
   localparam logic [15:0] BRANCH_NODE_ID = 16'h4942;
   localparam logic [15:0] TOP_NODE_ID = 16'h4951;
 
+  // Top node register and the PC_ID high byte that it feeds
+  localparam logic [9:0] REG_RU_ID = 10'h001;
+  localparam int UNIT_ID_BITS = 5;
+
+  function automatic logic [7:0] pc_id_high(input logic [UNIT_ID_BITS-1:0] unit_id, input int branch);
+    return {unit_id, 3'(branch)};
+  endfunction
+
   // One cycle on a branch input
   typedef struct packed {
     logic        valid;
diff -ruN a/tb/iqc_top_tb.sv b/tb/iqc_top_tb.sv
--- a/tb/iqc_top_tb.sv
+++ b/tb/iqc_top_tb.sv
@@ -149,6 +149,11 @@
   logic [15:0] scratch [NODES];
   logic [15:0] enable_register [BRANCHES];
   logic [7:0] profile_register [BRANCHES][CARRIERS];
+  logic [UNIT_ID_BITS-1:0] ru_id_register;
+
+  // Unit ID in the headers: the framer's copy of RU_ID, taken while core_rst_n is low
+  logic [UNIT_ID_BITS-1:0] header_unit_id;
+  longint unit_id_messages;
 
   // Carriers that the traffic generators use
   int carriers [BRANCHES][$];
@@ -228,13 +233,20 @@
         fail($sformatf("eCPRI header %h not 10 00 00 29 .. .. .. 80", message_bytes[63:0]));
         return;
       end
-      branch = int'(message_bytes[39:32]);
+      branch = int'(message_bytes[34:32]);
       carrier = int'(message_bytes[47:40]);
       sequence_number = message_bytes[55:48];
-      if (branch >= BRANCHES || carrier >= CARRIERS) begin
-        fail($sformatf("PC_ID %h names no branch and carrier", message_bytes[47:32]));
+      if (carrier >= CARRIERS) begin
+        fail($sformatf("PC_ID %h names no carrier", message_bytes[47:32]));
         return;
       end
+      if (message_bytes[39:32] != pc_id_high(header_unit_id, branch)) begin
+        fail($sformatf("branch %0d: PC_ID high byte %h, expected unit ID %0d", branch, message_bytes[39:32],
+                       header_unit_id));
+      end
+      if (header_unit_id != '0) begin
+        unit_id_messages++;
+      end
       if (file_compare) begin
         compare_file(branch);
       end
@@ -623,6 +635,7 @@
       for (int n = 0; n < NODES; n++) begin
         scratch[n] = 16'd0;
       end
+      ru_id_register = '0;
       for (int b = 0; b < BRANCHES; b++) begin
         enable_register[b] = 16'd0;
         for (int c = 0; c < CARRIERS; c++) begin
@@ -631,6 +644,42 @@
       end
     endfunction
 
+    // RU_ID of the top node
+    task check_unit_id();
+      logic [31:0] reply;
+      ring_access(1'b0, 0, REG_RU_ID, 16'd0, reply);
+      if (!reply_ok(make_flit(1'b0, 0, REG_RU_ID, 16'd0), reply, 1'b0) || reply[15:0] != 16'(ru_id_register)) begin
+        fail($sformatf("RU_ID read came back as %h, expected data %h", reply, 16'(ru_id_register)));
+      end
+    endtask
+
+    // upper goes into bits 15:5, which the register ignores
+    task write_unit_id(input logic [UNIT_ID_BITS-1:0] unit_id, input logic [10:0] upper);
+      logic [31:0] reply;
+      ring_access(1'b1, 0, REG_RU_ID, {upper, unit_id}, reply);
+      if (!reply_ok(make_flit(1'b1, 0, REG_RU_ID, {upper, unit_id}), reply, 1'b1)) begin
+        fail($sformatf("RU_ID write of %h came back as %h", {upper, unit_id}, reply));
+      end
+      ru_id_register = unit_id;
+    endtask
+
+    // The software rule: write RU_ID while core_rst_n is low, and release core_rst_n only after
+    // the write's reply is back. The ring nodes then send the configuration to the core again.
+    task set_unit_id(input logic [UNIT_ID_BITS-1:0] unit_id);
+      @(posedge core_clk);
+      #(period_ns * 0.25 * 1ns);
+      core_rst_n = 1'b0;
+      write_unit_id(unit_id, 11'h7FF);
+      core_cycles(2);
+      #(period_ns * 0.25 * 1ns);
+      core_rst_n = 1'b1;
+      core_cycles(4);
+      wait_config_idle();
+      apply_config_to_models();
+      check_unit_id();
+      note($sformatf("RU_ID %0d written during a core reset", unit_id));
+    endtask
+
     // Read back every configuration register of every branch
     task check_ring_registers();
       logic [31:0] flits [$];
@@ -686,7 +735,11 @@
       real slowest;
 
       power_on();
-      run_reference_vectors("workload");
+      run_reference_vectors("workload", 0);
+
+      // The same vectors with every bit of the unit ID set, and the window with it too
+      set_unit_id(5'd31);
+      run_reference_vectors("workload", 31);
 
       choose_carriers(3);
       configure_all();
@@ -737,20 +790,40 @@
       check_status();
     endtask
 
-    // Reference vectors from the reference model, when they are present
-    task run_reference_vectors(input string name);
+    // Reference vectors from the reference model, when they are present. A nonzero unit ID
+    // takes the case's messages for that ID, which must then be present.
+    task run_reference_vectors(input string name, input logic [UNIT_ID_BITS-1:0] unit_id);
       int handle;
       int count;
       string prefix;
+      string messages_file;
       logic [31:0] status_lines [0:BRANCHES - 1];
 
       prefix = {cases_folder, "/", name};
+      messages_file = {prefix, "_messages.hex"};
+      if (unit_id != '0) begin
+        messages_file = $sformatf("%s_id%0d_messages.hex", prefix, unit_id);
+      end
       handle = $fopen({prefix, "_input.hex"}, "r");
       if (handle == 0) begin
-        note($sformatf("no reference vectors %s_input.hex, generated stimulus only", prefix));
+        if (unit_id != '0) begin
+          fail($sformatf("no reference vectors %s_input.hex for unit ID %0d", prefix, unit_id));
+        end else begin
+          note($sformatf("no reference vectors %s_input.hex, generated stimulus only", prefix));
+        end
+        return;
+      end
+      $fclose(handle);
+      handle = $fopen(messages_file, "r");
+      if (handle == 0) begin
+        fail($sformatf("no reference messages %s", messages_file));
         return;
       end
       $fclose(handle);
+      if (header_unit_id != unit_id) begin
+        fail($sformatf("reference vectors for unit ID %0d, but the headers carry %0d", unit_id, header_unit_id));
+        return;
+      end
 
       for (int i = 0; i < BRANCHES * 17; i++) begin
         config_lines[i] = 16'hFFFF;
@@ -784,11 +857,11 @@
       for (int i = 0; i < MESSAGE_LINES; i++) begin
         message_lines[i] = {152{1'b1}};
       end
-      $readmemh({prefix, "_messages.hex"}, message_lines);
+      $readmemh(messages_file, message_lines);
       for (int i = 0; i < MESSAGE_LINES && message_lines[i][151:148] != 4'hF; i++) begin
         file_beats[int'(message_lines[i][151:148])].push_back(message_lines[i]);
       end
-      note($sformatf("reference vectors %s: %0d input cycles", name, count));
+      note($sformatf("reference vectors %s with unit ID %0d: %0d input cycles", name, unit_id, count));
 
       file_compare = 1'b1;
       for (int i = 0; i < count; i++) begin
@@ -837,7 +910,10 @@
     endtask
 
     task test_random();
+      logic [UNIT_ID_BITS-1:0] unit_id;
       power_on();
+      unit_id = UNIT_ID_BITS'(7 * seed);
+      set_unit_id(unit_id);
       choose_carriers(2 + seed % 3);
       configure_all();
 
@@ -862,9 +938,15 @@
           end
         end
       end
+      // Two RU_ID writes while the core runs, which no header may show before a core reset
       for (int phase = 0; phase < 12; phase++) begin
         ready_percent = rng.range(20, 100);
         core_cycles(rng.range(20, 200));
+        if (phase == 4) begin
+          write_unit_id(~unit_id, 11'h000);
+        end else if (phase == 9) begin
+          write_unit_id(unit_id ^ 5'b10110, 11'h2A5);
+        end
       end
       wait_inputs_sent();
       ready_percent = 100;
@@ -878,17 +960,35 @@
       end
       drain(4000);
       check_status();
+
+      // A core reset alone then brings the last write into the headers
+      core_reset(40.0);
+      core_cycles(4);
+      wait_config_idle();
+      apply_config_to_models();
+      check_unit_id();
+      if (header_unit_id != (unit_id ^ 5'b10110)) begin
+        fail($sformatf("headers expected at unit ID %0d after the core reset, the test needs %0d", header_unit_id,
+                       unit_id ^ 5'b10110));
+      end
+      traffic_check(2);
     endtask
 
     task test_resets();
       logic [31:0] flits [$];
       logic [31:0] replies [$];
+      logic [UNIT_ID_BITS-1:0] unit_id;
       longint first_edge;
       power_on();
       choose_carriers(3);
       configure_all();
       traffic_check(6);
 
+      // A unit ID for the resets below, complementary between the two seeds
+      unit_id = (seed % 2 == 1) ? 5'b10011 : 5'b01100;
+      set_unit_id(unit_id);
+      traffic_check(2);
+
       // Core reset alone in mid-traffic, and a burst sampled at edge 3 after it, where edge 1 is
       // the first rising edge that samples the reset high. That burst finds the core's
       // configuration still cleared, so it is dropped.
@@ -909,6 +1009,7 @@
       wait_config_idle();
       apply_config_to_models();
       check_ring_registers();
+      check_unit_id();
       traffic_check(6);
       check_status();
 
@@ -938,6 +1039,13 @@
       ring_received.delete();
       scratch[NODES - 1] = 16'h2222;
       check_scratch();
+
+      // RU_ID reads zero now, while the headers keep the old ID until the next core reset
+      check_unit_id();
+      if (header_unit_id != unit_id) begin
+        fail($sformatf("headers expected at unit ID %0d after the ring reset, the test needs %0d", header_unit_id,
+                       unit_id));
+      end
       drain(4000);
       wait_config_idle();
       apply_config_to_models();
@@ -965,12 +1073,14 @@
           wait_config_idle();
           apply_config_to_models();
           check_ring_registers();
+          check_unit_id();
         end else begin
           ring_reset(40.0);
           ring_cycles(4);
           wait_config_idle();
           apply_config_to_models();
           check_ring_registers();
+          check_unit_id();
           // The defaults are in force: a burst of a formerly enabled carrier is dropped
           for (int b = 0; b < BRANCHES; b++) begin
             push_burst(b, carriers[b][0]);
@@ -1051,6 +1161,7 @@
     task test_transfer();
       int offsets;
       power_on();
+      set_unit_id(5'b10110);
       choose_carriers(2);
       configure_all();
       traffic_check(2);
@@ -1121,6 +1232,9 @@
       end
       check_status();
       report_transfer_starts();
+
+      // The ring resets cleared RU_ID and left the headers at the ID of the last core reset
+      check_unit_id();
     endtask
 
     function void count_transfer_start(input int kind, input int index);
@@ -1157,7 +1271,9 @@
     task test_malformed();
       int lengths [4] = '{1, 7, 16, 31};
       power_on();
-      run_reference_vectors("directed");
+      run_reference_vectors("directed", 0);
+      set_unit_id(5'b10101);
+      run_reference_vectors("directed", 21);
       choose_carriers(3);
       configure_all();
       traffic_check(3);
@@ -1229,6 +1345,7 @@
       logic [31:0] flits [$];
       logic [31:0] replies [$];
       logic [31:0] reply;
+      logic [15:0] unit_id_writes [4] = '{16'hFFE0, 16'hFFF5, 16'h000A, 16'hAABF};
       power_on();
 
       for (int n = 0; n < NODES; n++) begin
@@ -1294,6 +1411,40 @@
         fail($sformatf("unknown top register reads %h", replies[4]));
       end
 
+      // RU_ID: zero after the ring reset, every bit of 4:0 written high and low, 15:5 read zero
+      check_unit_id();
+      foreach (unit_id_writes[i]) begin
+        write_unit_id(unit_id_writes[i][4:0], unit_id_writes[i][15:5]);
+        check_unit_id();
+      end
+      check_scratch();
+
+      // Ring reset alone with RU_ID at 31. A write sampled at the second edge after the reset is
+      // lost, so the read at the third finds zero. After a second reset a write at the third
+      // edge is performed.
+      for (int attempt = 0; attempt < 2; attempt++) begin
+        logic [31:0] third;
+        third = (attempt == 0) ? make_flit(1'b0, 0, REG_RU_ID, 16'd0) : make_flit(1'b1, 0, REG_RU_ID, 16'h0015);
+        ring_reset(40.0);
+        ring_received.delete();
+        ring_send.push_back(33'd0);
+        ring_send.push_back({1'b1, make_flit(1'b1, 0, REG_RU_ID, 16'h000A)});
+        ring_send.push_back({1'b1, third});
+        ring_cycles(30);
+        if (ring_received.size() != 1 || !reply_ok(third, ring_received[0], attempt == 1) ||
+            ring_received[0][15:0] != ((attempt == 0) ? 16'd0 : 16'h0015)) begin
+          fail($sformatf("RU_ID after a ring reset: %0d flits came back, the first %h (expected the third edge's alone)",
+                         ring_received.size(), (ring_received.size() > 0) ? ring_received[0] : 32'd0));
+        end
+        ring_received.delete();
+        if (attempt == 1) begin
+          ru_id_register = 5'h15;
+        end
+        check_unit_id();
+      end
+      wait_config_idle();
+      check_scratch();
+
       // While the core is in reset every branch refuses: done clear, hop 15 at the refusing
       // node, then one less at each later node. The top node still performs.
       @(posedge core_clk);
@@ -1306,6 +1457,8 @@
         flits.push_back(make_flit(1'b0, b + FIRST_BRANCH_HOP, REG_CONFIG_BUSY, 16'h0000));
       end
       flits.push_back(make_flit(1'b0, 0, REG_SCRATCH, 16'd0));
+      flits.push_back(make_flit(1'b1, 0, REG_RU_ID, 16'hFFEB));
+      flits.push_back(make_flit(1'b0, 0, REG_RU_ID, 16'd0));
       ring_batch(flits, replies);
       for (int b = 0; b < BRANCHES; b++) begin
         for (int i = 0; i < 2; i++) begin
@@ -1320,12 +1473,20 @@
       if (!reply_ok(flits[16], replies[16], 1'b0) || replies[16][15:0] != scratch[0]) begin
         fail($sformatf("top SCRATCH read during core reset came back as %h", replies[16]));
       end
+
+      // RU_ID written under the rule in the same batch, so the traffic below carries unit ID 11
+      if (!reply_ok(flits[17], replies[17], 1'b1) || !reply_ok(flits[18], replies[18], 1'b0) ||
+          replies[18][15:0] != 16'h000B) begin
+        fail($sformatf("RU_ID during core reset: write came back as %h, read as %h", replies[17], replies[18]));
+      end
+      ru_id_register = 5'd11;
       core_cycles(3);
       #(period_ns * 0.25 * 1ns);
       core_rst_n = 1'b1;
       core_cycles(8);
       wait_config_idle();
       check_scratch();
+      check_unit_id();
 
       // Traffic after all of it
       choose_carriers(2);
@@ -1564,6 +1725,7 @@
     // R6: st_tready low short of the queue's capacity and past it at full load, then released
     task test_drops();
       power_on();
+      set_unit_id(5'b11101);
       choose_carriers(3);
       carriers[0].delete();
       carriers[0].push_back(0);
@@ -1599,6 +1761,19 @@
 
   iqc_top_sequences run = new;
 
+  // The vectors stand in tests/cases of the tree that holds this file, so that the patched copy
+  // under the build folder reads its own vectors and not those of the checkout.
+  function automatic string own_cases_folder();
+    string source;
+    string tail;
+    source = `__FILE__;
+    tail = "tb/iqc_top_tb.sv";
+    if (source.len() > tail.len() && source.substr(source.len() - tail.len(), source.len() - 1) == tail) begin
+      return {source.substr(0, source.len() - tail.len() - 1), "tests/cases"};
+    end
+    return "tests/cases";
+  endfunction
+
   // Clocks: the ring clock has an odd phase that the seed moves
   initial begin
     core_clk = 1'b0;
@@ -1606,7 +1781,7 @@
     period_ns = 1.25;
     seed = 1;
     test_name = "workload";
-    cases_folder = "tests/cases";
+    cases_folder = own_cases_folder();
     void'($value$plusargs("cases=%s", cases_folder));
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("seed=%d", seed));
@@ -1666,6 +1841,9 @@
         model[b].step(driven[b]);
       end
     end
+    if (!core_rst_n) begin
+      header_unit_id = ru_id_register;
+    end
     core_seen = {core_seen[1:0], core_rst_n};
   endfunction
 
@@ -1780,6 +1958,8 @@
     beat_index = 0;
     offered = 1'b0;
     messages_seen = 0;
+    unit_id_messages = 0;
+    header_unit_id = '0;
     last_message_cycle = 0;
     window_armed = 1'b0;
     file_compare = 1'b0;
@@ -1819,8 +1999,8 @@
     endcase
 
     run.core_cycles(50);
-    $display("test %s seed %0d: %0d cycles, %0d messages, %0d errors", test_name, seed, cycle, messages_seen,
-             error_count);
+    $display("test %s seed %0d: %0d cycles, %0d messages (%0d with a nonzero unit ID), %0d errors", test_name, seed,
+             cycle, messages_seen, unit_id_messages, error_count);
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
diff -ruN a/tb/unit/run_branch_gate.sh b/tb/unit/run_branch_gate.sh
--- a/tb/unit/run_branch_gate.sh
+++ b/tb/unit/run_branch_gate.sh
@@ -8,12 +8,16 @@
 cd "$root"
 
 # RTL, testbench and runs as designs/iqc_branch.json gives them
-files=$(python3 -c 'import json; d = json.load(open("designs/iqc_branch.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
-runs=$(python3 -c 'import json; d = json.load(open("designs/iqc_branch.json")); print("\n".join(p.replace(" ", ",") for p in d["bench"]["plusargs"]))')
+# A patched copy of rtl/ and tb/ has neither that file nor the memory models, and takes them from
+# the checkout that PROJECT_DIR names.
+project=${PROJECT_DIR:-$root}
+design="$project/designs/iqc_branch.json"
+files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$design")
+runs=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(p.replace(" ", ",") for p in d["bench"]["plusargs"]))' "$design")
 
 verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
   --x-initial unique --x-assign unique --top-module iqc_branch_tb -Mdir "$work/obj" -o bench \
-  sim/models/*.sv $files tb/iqc_gate_probe.sv > "$work/build.log" 2>&1 || {
+  "$project"/sim/models/*.sv $files tb/iqc_gate_probe.sv > "$work/build.log" 2>&1 || {
     tail -20 "$work/build.log"
     echo "FAIL gate: build, see $work/build.log"
     exit 1
