// Clock times, transfer span and cycle count of the reset step testbenches
package iqc_reset_step_pkg;

  import iqc_tb_pkg::*;

  localparam real RING_PERIOD_NS = 10.0;

  // Minimum length of either reset
  localparam real RESET_NS = 40.0;

  // Step 0 starts this long after the flit has passed the nodes before the target, one ring
  // period for each
  localparam real START_AFTER_NS = 0.1;

  // Width of the window of core phases in which a launch is taken. It must exceed the 0.16 ns
  // by which the phase of the ring edges moves from one to the next at 1.016 ns.
  localparam real PHASE_WINDOW_NS = 0.2;
  localparam real EDGE_CLEARANCE_NS = 0.005;

  localparam int KINDS = 2;
  localparam int KIND_CORE = 0;
  localparam int KIND_RING = 1;

  function automatic string kind_name(input int kind);
    return (kind == KIND_CORE) ? "core" : "ring";
  endfunction

  // Edge times of the bench clocks. core_clk starts low and rises at half a period, and
  // ring_clk rises at its phase and every ring period after.
  class iqc_clock_times;
    real core_ns;
    real ring_phase_ns;

    function new(input real period_ns, input real phase_ns);
      core_ns = period_ns;
      ring_phase_ns = phase_ns;
    endfunction

    // Core rising edges at or before t
    function longint core_edges_until(input real t);
      if (t < core_ns * 0.5) begin
        return 0;
      end
      return longint'($floor((t - core_ns * 0.5) / core_ns)) + 1;
    endfunction

    function real core_phase(input real t);
      return t - core_ns * 0.5 - core_ns * $floor((t - core_ns * 0.5) / core_ns);
    endfunction

    // Rising edge number n (1 for the first) strictly after t
    function real core_rise_after(input real t, input int n);
      return core_ns * 0.5 + core_ns * real'(core_edges_until(t) + n - 1);
    endfunction

    function real ring_rise_after(input real t, input int n);
      return ring_phase_ns + RING_PERIOD_NS * ($floor((t - ring_phase_ns) / RING_PERIOD_NS) + real'(n));
    endfunction

    // A launch at t whose reset starts delay_ns later and ends RESET_NS after that. The launch,
    // the start and the release must all stay clear of the core edges, or the cycle that a start
    // falls in, or the edge that first sees the release, would move from step to step. The
    // window is therefore placed in the middle of the longest stretch of launch phase between
    // the three phases that would put one of them on an edge.
    function logic launch_in_window(input real t, input real delay_ns);
      real bad [3];
      real gap;
      real longest;
      real middle;
      real swap;
      real launch_phase;
      launch_phase = core_phase(t);
      bad[0] = 0.0;
      bad[1] = core_ns - core_phase(core_ns * 0.5 + delay_ns);
      bad[2] = core_ns - core_phase(core_ns * 0.5 + delay_ns + RESET_NS);
      for (int i = 1; i < 3; i++) begin
        if (bad[i] >= core_ns) begin
          bad[i] = bad[i] - core_ns;
        end
      end
      if (bad[1] > bad[2]) begin
        swap = bad[1];
        bad[1] = bad[2];
        bad[2] = swap;
      end
      longest = -1.0;
      middle = 0.0;
      for (int i = 0; i < 3; i++) begin
        gap = (i < 2) ? bad[i + 1] - bad[i] : core_ns - bad[2];
        if (gap > longest) begin
          longest = gap;
          middle = bad[i] + gap * 0.5;
        end
      end
      return launch_phase >= middle - PHASE_WINDOW_NS * 0.5 && launch_phase < middle + PHASE_WINDOW_NS * 0.5;
    endfunction

    function logic clear_of_edges(input real t);
      return core_phase(t) > EDGE_CLEARANCE_NS && core_phase(t) < core_ns - EDGE_CLEARANCE_NS;
    endfunction

    function logic launch_clear(input real t, input real delay_ns);
      return clear_of_edges(t) && clear_of_edges(t + delay_ns) && clear_of_edges(t + delay_ns + RESET_NS);
    endfunction
  endclass

  // The transfer that a write starts, followed in a copy of the crossing model that never sees
  // a reset. Its end is the first moment at which both ends of the handshake are idle again.
  class iqc_transfer_span;
    iqc_gate_model shadow;
    logic active;
    logic requested;
    logic finished;
    longint launch_edges;
    int end_cycle;

    function new();
      shadow = new;
      active = 1'b0;
      requested = 1'b0;
      finished = 1'b0;
      end_cycle = -1;
    endfunction

    function void start(input iqc_gate_model crossing, input longint edges);
      shadow.s = crossing.s;
      shadow.enable = crossing.enable;
      shadow.known = crossing.known;
      launch_edges = edges;
      active = 1'b1;
      requested = 1'b0;
      finished = 1'b0;
      end_cycle = -1;
    endfunction

    function void judge(input longint edges);
      if (shadow.s.cfg_request) begin
        requested = 1'b1;
      end
      if (requested && !shadow.s.cfg_request && !shadow.s.cfg_release && !shadow.s.cfg_acknowledge &&
          shadow.s.cfg_state == iqc_gate_model::CFG_IDLE) begin
        finished = 1'b1;
        active = 1'b0;
        end_cycle = int'(edges - launch_edges);
      end
    endfunction

    function void core_edge(input sample_t pins, input logic moved, input longint edges);
      if (active) begin
        shadow.core_edge(pins, 1'b1, moved);
        judge(edges);
      end
    endfunction

    function void ring_edge(input logic in_valid, input logic [31:0] in_data, input longint edges);
      if (active) begin
        shadow.ring_edge(in_valid, in_data, 1'b1);
        judge(edges);
      end
    endfunction
  endclass

  // Core cycles of the transfer, counted in rising edges from the launch edge, that got a
  // reset start of one kind
  class iqc_cycle_count;
    string kind;
    int hits [int];
    int first_cycle;
    int last_cycle;

    function new(input string name);
      kind = name;
      first_cycle = -1;
      last_cycle = -1;
    endfunction

    function void record(input int cycle_index);
      if (hits.exists(cycle_index)) begin
        hits[cycle_index]++;
      end else begin
        hits[cycle_index] = 1;
      end
    endfunction

    // The span grows to cover the arrival and the end of every transfer of the sweep
    function void cover_span(input int arrival_cycle, input int end_cycle);
      if (first_cycle < 0 || arrival_cycle < first_cycle) begin
        first_cycle = arrival_cycle;
      end
      if (end_cycle > last_cycle) begin
        last_cycle = end_cycle;
      end
    endfunction

    // Prints the count and returns the number of cycles in the span without a start
    function int report();
      int covered;
      int missing;
      int span;
      string list;
      covered = 0;
      missing = 0;
      list = "";
      if (first_cycle < 0 || last_cycle < first_cycle) begin
        $display("RESET_STEP %s: no transfer span was measured", kind);
        return 1;
      end
      span = last_cycle - first_cycle + 1;
      for (int c = first_cycle; c <= last_cycle; c++) begin
        if (hits.exists(c)) begin
          covered++;
        end else begin
          missing++;
          if (missing <= 12) begin
            list = {list, $sformatf(" %0d", c)};
          end
        end
      end
      $display("RESET_STEP %s: %0d of %0d core cycles of the transfer covered (cycles %0d to %0d after the launch edge)",
               kind, covered, span, first_cycle, last_cycle);
      if (missing > 0) begin
        $display("RESET_STEP %s: no reset start in cycle%s%s", kind, list, (missing > 12) ? " ..." : "");
      end
      return missing;
    endfunction
  endclass

endpackage
