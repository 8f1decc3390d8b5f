// Branch node of the register ring
//
// Every flit is registered once on its way through. The node performs an access that
// reaches it with hop count zero and done clear, unless the branch's core is in reset, in
// which case it sends the flit on with hop count 15 so that no later node can perform it.
// The configuration registers go to the core as one held shadow with a four-phase
// request and acknowledge, and the core's status counts come back the same way.
module iqc_ring_node (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_rst,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  output logic         cfg_request,
  output logic [15:0]  cfg_enable_shadow,
  output logic [127:0] cfg_profile_shadow,
  input  logic         cfg_acknowledge,
  input  logic         cfg_loaded,
  input  logic         status_request,
  input  logic [15:0]  status_malformed_shadow,
  input  logic [15:0]  status_dropped_shadow,
  output logic         status_acknowledge
);

  localparam logic [15:0] NODE_ID = 16'h4942;

  localparam logic [9:0] REG_NODE_ID          = 10'h000;
  localparam logic [9:0] REG_CARRIER_ENABLE   = 10'h001;
  localparam logic [9:0] REG_STATUS_MALFORMED = 10'h002;
  localparam logic [9:0] REG_STATUS_DROPPED   = 10'h003;
  localparam logic [9:0] REG_CONFIG_BUSY      = 10'h004;
  localparam logic [9:0] REG_SCRATCH          = 10'h00F;
  localparam logic [5:0] REG_PROFILE_BLOCK    = 6'h01;

  // Core-domain levels
  //
  // These synchronizers are not reset by the ring reset. A ring reset alone leaves the
  // core's levels as they are, and the first flit and the first transfer after it must
  // see their true values.
  logic core_in_reset;
  logic core_loaded;
  logic cfg_acknowledge_seen;
  logic status_request_seen;

  iqc_sync u_core_reset_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (core_rst),
    .sync_out (core_in_reset)
  );

  iqc_sync u_loaded_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (cfg_loaded),
    .sync_out (core_loaded)
  );

  iqc_sync u_cfg_acknowledge_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (cfg_acknowledge),
    .sync_out (cfg_acknowledge_seen)
  );

  iqc_sync u_status_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (status_request),
    .sync_out (status_request_seen)
  );

  // Flit fields
  logic        flit_write;
  logic        flit_done;
  logic [3:0]  flit_hop;
  logic [9:0]  flit_register;
  logic [15:0] flit_data;

  assign flit_write    = ring_in_data[31];
  assign flit_done     = ring_in_data[30];
  assign flit_hop      = ring_in_data[29:26];
  assign flit_register = ring_in_data[25:16];
  assign flit_data     = ring_in_data[15:0];

  logic addressed;
  logic perform;
  logic refuse;
  logic write_strobe;
  logic profile_selected;
  logic config_write;

  assign addressed        = ring_in_valid & ~flit_done & (flit_hop == 4'd0);
  assign perform          = addressed & ~core_in_reset;
  assign refuse           = addressed & core_in_reset;
  assign write_strobe     = perform & flit_write;
  assign profile_selected = (flit_register[9:4] == REG_PROFILE_BLOCK);
  assign config_write     = write_strobe & (profile_selected | (flit_register == REG_CARRIER_ENABLE));

  // Registers
  logic [15:0]       carrier_enable;
  logic [15:0]       scratch;
  logic [15:0][7:0]  profile;
  logic [15:0]       status_malformed;
  logic [15:0]       status_dropped;
  logic              config_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      carrier_enable <= '0;
      scratch        <= '0;
      profile        <= '0;
    end else if (write_strobe) begin
      if (profile_selected) begin
        profile[flit_register[3:0]] <= flit_data[7:0];
      end else if (flit_register == REG_CARRIER_ENABLE) begin
        carrier_enable <= flit_data;
      end else if (flit_register == REG_SCRATCH) begin
        scratch <= flit_data;
      end
    end
  end

  // Read-back
  logic [15:0] read_data;

  always_comb begin
    read_data = '0;
    if (profile_selected) begin
      read_data[7:0] = profile[flit_register[3:0]];
    end else begin
      case (flit_register)
        REG_NODE_ID:          read_data = NODE_ID;
        REG_CARRIER_ENABLE:   read_data = carrier_enable;
        REG_STATUS_MALFORMED: read_data = status_malformed;
        REG_STATUS_DROPPED:   read_data = status_dropped;
        REG_CONFIG_BUSY:      read_data = {15'd0, config_busy};
        REG_SCRATCH:          read_data = scratch;
        default:              read_data = '0;
      endcase
    end
  end

  // Outgoing flit
  logic [31:0] next_flit;

  always_comb begin
    next_flit = ring_in_data;
    if (perform) begin
      next_flit[30] = 1'b1;
      if (!flit_write) begin
        next_flit[15:0] = read_data;
      end
    end else if (refuse) begin
      next_flit[29:26] = 4'hF;
    end else if (!flit_done) begin
      next_flit[29:26] = flit_hop - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        ring_out_data <= next_flit;
      end
    end
  end

  // Configuration transfer
  //
  // A transfer starts only once the core has dropped the acknowledge of the previous one,
  // so an acknowledge left over from before a ring reset is never taken for a new one.
  logic cfg_release;
  logic config_dirty;
  logic resend_due;
  logic transfer_due;
  logic transfer_start;

  assign transfer_due   = config_dirty | resend_due | ~core_loaded;
  assign transfer_start = transfer_due & ~cfg_request & ~cfg_release & ~cfg_acknowledge_seen;
  assign config_busy    = transfer_due | cfg_request | cfg_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_request  <= 1'b0;
      cfg_release  <= 1'b0;
      resend_due   <= 1'b1;
      config_dirty <= 1'b0;
    end else begin
      if (transfer_start) begin
        cfg_request <= 1'b1;
        resend_due  <= 1'b0;
      end else if (cfg_request && cfg_acknowledge_seen) begin
        cfg_request <= 1'b0;
        cfg_release <= 1'b1;
      end else if (cfg_release && !cfg_acknowledge_seen) begin
        cfg_release <= 1'b0;
      end

      if (config_write) begin
        config_dirty <= 1'b1;
      end else if (transfer_start) begin
        config_dirty <= 1'b0;
      end
    end
  end

  // The shadow has no reset, so that a ring reset cannot change it while the core end
  // may still be capturing it. It is loaded before every request.
  always_ff @(posedge clk) begin
    if (transfer_start) begin
      cfg_enable_shadow  <= carrier_enable;
      cfg_profile_shadow <= profile;
    end
  end

  // Status transfer
  always_ff @(posedge clk) begin
    if (rst) begin
      status_acknowledge <= 1'b0;
      status_malformed   <= '0;
      status_dropped     <= '0;
    end else if (status_request_seen && !status_acknowledge) begin
      status_acknowledge <= 1'b1;
      status_malformed   <= status_malformed_shadow;
      status_dropped     <= status_dropped_shadow;
    end else if (!status_request_seen && status_acknowledge) begin
      status_acknowledge <= 1'b0;
    end
  end

endmodule
