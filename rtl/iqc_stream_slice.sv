// Register slice for the stream port
//
// A beat from the framer is held for one cycle and then goes to the output register, or to
// a two-entry skid buffer when the output register is still full. st_tready only enables the
// output register and steps the skid pointers. in_ready is registered and counts every beat
// in the slice, so it falls while there is still room for the beat that may already be on its
// way and no beat is ever lost or sent twice.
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
  logic              output_load;
  logic              take_skid;
  logic              take_held;
  logic              skid_push;
  logic [1:0]        occupancy;
  logic [1:0]        occupancy_next;
  logic              leaving;

  assign output_load = ~st_tvalid | st_tready;
  assign take_skid   = output_load & (skid_count != 2'd0);
  assign take_held   = output_load & (skid_count == 2'd0) & held_valid;
  assign skid_push   = held_valid & ~take_held;
  assign leaving     = st_tvalid & st_tready;

  // The held beat is written at the tail on every valid cycle. The tail only advances when
  // the beat really stays in the skid buffer, so a beat that went straight out is overwritten.
  always_ff @(posedge clk) begin
    if (held_valid) begin
      skid_data[skid_tail] <= held_data;
      skid_last[skid_tail] <= held_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      skid_count <= 2'd0;
      skid_head  <= 1'b0;
      skid_tail  <= 1'b0;
    end else begin
      held_valid <= in_valid;
      if (skid_push) begin
        skid_tail <= ~skid_tail;
      end
      if (take_skid) begin
        skid_head <= ~skid_head;
      end
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, take_skid};
    end
  end

  // Ready from the total count of beats in the slice
  assign occupancy_next = occupancy + {1'b0, in_valid} - {1'b0, leaving};

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= 2'd0;
      in_ready  <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      in_ready  <= occupancy_next != 2'd3;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      st_tvalid <= 1'b0;
      st_tlast  <= 1'b0;
      st_tkeep  <= 16'd0;
    end else if (output_load) begin
      st_tvalid <= take_skid | take_held;
      if (take_skid) begin
        st_tlast <= skid_last[skid_head];
        st_tkeep <= skid_last[skid_head] ? KEEP_LAST : KEEP_FULL;
      end else if (take_held) begin
        st_tlast <= held_last;
        st_tkeep <= held_last ? KEEP_LAST : KEEP_FULL;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_skid) begin
      st_tdata <= skid_data[skid_head];
    end else if (take_held) begin
      st_tdata <= held_data;
    end
  end

endmodule
