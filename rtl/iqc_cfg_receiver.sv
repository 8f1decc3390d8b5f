// Core end of the configuration crossing
//
// A request from the ring node first wakes the branch clock gate. Once the gate is open
// the held shadow is copied into the enable table and the profiles, carriers that became
// enabled get a one-cycle pulse while the gate is still held open, and only then is the
// request acknowledged. The loaded flag tells the ring node that the core holds a copy,
// and it is cleared by every core reset.
module iqc_cfg_receiver (
  input  logic         clk,
  input  logic         rst,
  input  logic         cfg_request,
  input  logic [15:0]  cfg_enable_shadow,
  input  logic [127:0] cfg_profile_shadow,
  input  logic         gate_open,
  output logic         cfg_acknowledge,
  output logic         cfg_loaded,
  output logic         cfg_wake,
  output logic [15:0]  cfg_enable,
  output logic [127:0] cfg_profile,
  output logic [15:0]  cfg_enabled_pulse
);

  // Not reset by the core reset, because a core reset alone leaves the ring's request as
  // it is.
  logic request_seen;

  iqc_sync u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (cfg_request),
    .sync_out (request_seen)
  );

  typedef enum logic [1:0] {
    IDLE,
    WAKE,
    APPLY,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   capture;

  assign capture = (state == WAKE) & request_seen & gate_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= IDLE;
      cfg_wake          <= 1'b0;
      cfg_acknowledge   <= 1'b0;
      cfg_loaded        <= 1'b0;
      cfg_enable        <= '0;
      cfg_profile       <= '0;
      cfg_enabled_pulse <= '0;
    end else begin
      cfg_enabled_pulse <= '0;

      if (capture) begin
        cfg_enable        <= cfg_enable_shadow;
        cfg_profile       <= cfg_profile_shadow;
        cfg_enabled_pulse <= cfg_enable_shadow & ~cfg_enable;
        cfg_loaded        <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (request_seen) begin
            state    <= WAKE;
            cfg_wake <= 1'b1;
          end
        end

        // A request that falls before the capture was withdrawn by a ring reset, and the
        // shadow may no longer be stable.
        WAKE: begin
          if (!request_seen) begin
            state    <= IDLE;
            cfg_wake <= 1'b0;
          end else if (gate_open) begin
            state <= APPLY;
          end
        end

        // The pulse is high in this cycle, and the gate is open because the wake was high
        // in the cycle before.
        APPLY: begin
          state           <= ACKNOWLEDGE;
          cfg_wake        <= 1'b0;
          cfg_acknowledge <= 1'b1;
        end

        ACKNOWLEDGE: begin
          if (!request_seen) begin
            state           <= IDLE;
            cfg_acknowledge <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
