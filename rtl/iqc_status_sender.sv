// Status counters and the core end of the status crossing
module iqc_status_sender (
  input  logic        clk,
  input  logic        rst,
  input  logic        stat_malformed,
  input  logic        stat_dropped,
  input  logic        status_acknowledge,
  output logic        status_request,
  output logic [15:0] status_malformed_shadow,
  output logic [15:0] status_dropped_shadow
);

  // The event pulses are registered first, because they come from logic placed far
  // from the counters.
  logic malformed_event;
  logic dropped_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      malformed_event <= 1'b0;
      dropped_event   <= 1'b0;
    end else begin
      malformed_event <= stat_malformed;
      dropped_event   <= stat_dropped;
    end
  end

  // Saturating counters
  logic [15:0] malformed_count;
  logic [15:0] dropped_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      malformed_count <= '0;
      dropped_count   <= '0;
    end else begin
      if (malformed_event && (malformed_count != 16'hFFFF)) begin
        malformed_count <= malformed_count + 16'd1;
      end
      if (dropped_event && (dropped_count != 16'hFFFF)) begin
        dropped_count <= dropped_count + 16'd1;
      end
    end
  end

  // Not reset by the core reset, because a core reset alone leaves the ring's
  // acknowledge as it is, and a new request must wait until it has fallen.
  logic acknowledge_seen;

  iqc_sync u_acknowledge_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (status_acknowledge),
    .sync_out (acknowledge_seen)
  );

  // Four-phase transfer, one after another
  logic send_start;

  assign send_start = ~rst & ~status_request & ~acknowledge_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_request <= 1'b0;
    end else if (send_start) begin
      status_request <= 1'b1;
    end else if (status_request && acknowledge_seen) begin
      status_request <= 1'b0;
    end
  end

  // The shadow has no reset, so that a core reset cannot change it while the ring node
  // may still be capturing it. It is loaded before every request.
  always_ff @(posedge clk) begin
    if (send_start) begin
      status_malformed_shadow <= malformed_count;
      status_dropped_shadow   <= dropped_count;
    end
  end

endmodule
