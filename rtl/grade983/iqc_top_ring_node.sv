// Top node of the register ring (hop 0)
//
// The node registers every flit once. It performs an access with hop count zero and done
// clear, and it does so whatever the state of the core reset, because its registers live on
// the ring clock alone. RU_ID is cleared by the ring reset only.
module iqc_top_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic [4:0]  ru_id
);

  localparam logic [15:0] NODE_ID      = 16'h4951;
  localparam logic [9:0]  REG_NODE_ID  = 10'h000;
  localparam logic [9:0]  REG_RU_ID    = 10'h001;
  localparam logic [9:0]  REG_SCRATCH  = 10'h00F;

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

  logic        perform;
  logic [15:0] scratch;
  logic [15:0] read_value;
  logic [31:0] flit_next;

  assign perform = ring_in_valid & ~flit_done & (flit_hop == 4'd0);

  always_comb begin
    case (flit_register)
      REG_NODE_ID: read_value = NODE_ID;
      REG_RU_ID:   read_value = {11'd0, ru_id};
      REG_SCRATCH: read_value = scratch;
      default:     read_value = 16'd0;
    endcase
  end

  always_comb begin
    flit_next = ring_in_data;
    if (!flit_done && flit_hop == 4'd0) begin
      flit_next[30] = 1'b1;
      if (!flit_write) begin
        flit_next[15:0] = read_value;
      end
    end else if (!flit_done) begin
      flit_next[29:26] = flit_hop - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 32'd0;
      scratch        <= 16'd0;
      ru_id          <= 5'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        ring_out_data <= flit_next;
      end
      if (perform && flit_write && flit_register == REG_SCRATCH) begin
        scratch <= flit_data;
      end
      if (perform && flit_write && flit_register == REG_RU_ID) begin
        ru_id <= flit_data[4:0];
      end
    end
  end

endmodule
