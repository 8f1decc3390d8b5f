// Register slice for the stream port
//
// A beat from the framer is held for one cycle and then goes to the output register, or to
// a two-entry skid buffer when the output register is still full. in_ready is registered and
// counts every beat in the slice, so it falls while there is still room for the beat that may
// already be on its way and no beat is ever lost or sent twice. st_tready comes late from across
// the die, so each term that it steers is formed from registers first and st_tready only picks
// between the results. The output register is split into lanes with load enables of their own.
module iqc_stream_slice (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_last,
  output logic         in_ready,

  output logic         st_tvalid,
  input  logic         st_tready,
  output logic [127:0] st_tdata,
  output logic [15:0]  st_tkeep,
  output logic         st_tlast
);

  localparam logic [15:0] KEEP_FULL = 16'hFFFF;
  localparam logic [15:0] KEEP_LAST = 16'h1FFF;

  // Eight lanes of 16 data bits, and a ninth for st_tkeep and st_tlast
  localparam int DATA_LANES   = 8;
  localparam int LANE_BITS    = 16;
  localparam int CONTROL_LANE = DATA_LANES;

  // Input register
  logic         held_valid;
  logic [127:0] held_data;
  logic         held_last;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      held_data <= in_data;
      held_last <= in_last;
    end
  end

  // Skid buffer
  logic [1:0][127:0] skid_data;
  logic [1:0]        skid_last;
  logic [1:0]        skid_count;
  logic              skid_head;
  logic              skid_tail;

  // The held beat is written at the tail on every valid cycle. The tail only advances when
  // the beat really stays in the skid buffer, so a beat that went straight out is overwritten.
  always_ff @(posedge clk) begin
    if (held_valid) begin
      skid_data[skid_tail] <= held_data;
      skid_last[skid_tail] <= held_last;
    end
  end

  // Next beat for the output register
  // The skid buffer goes first. These terms come from registers alone.
  logic         skid_any;
  logic         source_any;
  logic [127:0] source_data;
  logic         source_last;

  assign skid_any    = skid_count != 2'd0;
  assign source_any  = skid_any | held_valid;
  assign source_data = skid_any ? skid_data[skid_head] : held_data;
  assign source_last = skid_any ? skid_last[skid_head] : held_last;

  // Skid state, for an output register that loads and for one that holds its beat
  logic [1:0] skid_count_load;
  logic [1:0] skid_count_hold;
  logic       skid_head_load;
  logic       skid_tail_load;
  logic       skid_tail_hold;
  logic       output_load;

  assign skid_count_load = skid_count + {1'b0, held_valid & skid_any} - {1'b0, skid_any};
  assign skid_count_hold = skid_count + {1'b0, held_valid};
  assign skid_head_load  = skid_head ^ skid_any;
  assign skid_tail_load  = skid_tail ^ (held_valid & skid_any);
  assign skid_tail_hold  = skid_tail ^ held_valid;
  assign output_load     = st_tready | ~st_tvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      skid_count <= 2'd0;
      skid_head  <= 1'b0;
      skid_tail  <= 1'b0;
      st_tvalid  <= 1'b0;
    end else begin
      held_valid <= in_valid;
      skid_count <= output_load ? skid_count_load : skid_count_hold;
      skid_head  <= output_load ? skid_head_load : skid_head;
      skid_tail  <= output_load ? skid_tail_load : skid_tail_hold;
      st_tvalid  <= output_load ? source_any : st_tvalid;
    end
  end

  // Ready from the total count of beats in the slice
  logic [1:0] occupancy;
  logic [1:0] occupancy_stay;
  logic [1:0] occupancy_leave;
  logic [1:0] occupancy_next;

  assign occupancy_stay  = occupancy + {1'b0, in_valid};
  assign occupancy_leave = occupancy_stay - {1'b0, st_tvalid};
  assign occupancy_next  = st_tready ? occupancy_leave : occupancy_stay;

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= 2'd0;
      in_ready  <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      in_ready  <= occupancy_next != 2'd3;
    end
  end

  // Output lanes
  // Each lane keeps its own copy of st_tvalid, so that its load enable is a gate of its own
  // that synthesis cannot merge with the others. Every copy follows st_tvalid exactly.
  logic [CONTROL_LANE:0] lane_valid;
  logic [CONTROL_LANE:0] lane_load;
  logic [CONTROL_LANE:0] lane_enable;

  for (genvar lane = 0; lane <= CONTROL_LANE; lane++) begin : g_lane
    assign lane_load[lane]   = st_tready | ~lane_valid[lane];
    assign lane_enable[lane] = lane_load[lane] & source_any;

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_valid[lane] <= 1'b0;
      end else if (lane_load[lane]) begin
        lane_valid[lane] <= source_any;
      end
    end
  end

  for (genvar lane = 0; lane < DATA_LANES; lane++) begin : g_data_lane
    always_ff @(posedge clk) begin
      if (lane_enable[lane]) begin
        st_tdata[lane * LANE_BITS +: LANE_BITS] <= source_data[lane * LANE_BITS +: LANE_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st_tlast <= 1'b0;
      st_tkeep <= 16'd0;
    end else if (lane_enable[CONTROL_LANE]) begin
      st_tlast <= source_last;
      st_tkeep <= source_last ? KEEP_LAST : KEEP_FULL;
    end
  end

endmodule
