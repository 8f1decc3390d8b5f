// Proof that pairs leave the burst FIFO in order, and never as a whole block right behind the last
// pair of the block before
module fifo_spacing (
  input logic        clk,
  input logic        rst,
  input logic        push,
  input logic        push_first,
  input logic [31:0] push_data,
  input logic        abort,
  input logic        read
);

  logic [63:0] head_pair;
  logic        head_valid;
  logic [3:0]  head_index;
  logic        abort_token;
  logic        busy;

  iqc_burst_fifo u_fifo (
    .clk         (clk),
    .rst         (rst),
    .push        (push),
    .push_first  (push_first),
    .push_data   (push_data),
    .abort       (abort),
    .read        (read),
    .head_valid  (head_valid),
    .head_pair   (head_pair),
    .head_index  (head_index),
    .abort_token (abort_token),
    .busy        (busy)
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // Offers as the input stage makes them, and reads as the history control grants them
  push_rules #(
    .ASSUME (1'b1)
  ) u_pushes (
    .clk        (clk),
    .rst        (rst),
    .push       (push),
    .push_first (push_first),
    .abort      (abort)
  );

  history_rules #(
    .ASSUME (1'b1)
  ) u_admission (
    .clk        (clk),
    .rst        (rst),
    .start      (push & push_first),
    .head_valid (head_valid),
    .head_index (head_index),
    .read       (read)
  );

  stream_rules #(
    .ASSUME  (1'b0),
    .CARRIER (1'b0)
  ) u_pairs (
    .clk     (clk),
    .rst     (rst),
    .valid   (read),
    .index   (head_index),
    .carrier (4'd0),
    .abort   (abort_token)
  );

  // Invariants that make the proof inductive. The latest burst is the one whose first sample
  // set burst_start. Older samples belong to a burst before it whose first pair was read.
  logic [5:0] occupancy;
  logic [5:0] latest;
  logic [5:0] older;
  logic [4:0] taken;
  logic [5:0] since;
  logic [5:0] count;
  logic [4:0] streak;
  logic [3:0] pair_index;
  logic       reached;
  logic       open;

  assign occupancy  = u_fifo.write_pointer - {u_fifo.read_pointer, 1'b0};
  assign latest     = u_fifo.write_pointer - {u_fifo.burst_start, 1'b0};
  assign older      = {u_fifo.burst_start, 1'b0} - {u_fifo.read_pointer, 1'b0};
  assign taken      = u_fifo.read_pointer - u_fifo.burst_start;
  assign pair_index = u_fifo.pair_index;
  assign reached    = u_fifo.burst_reached;
  assign since      = u_admission.since_start;
  assign count      = u_pushes.count;
  assign streak     = u_pairs.streak;
  assign open       = (count != 6'd0) && (count < 6'd32);

  always_comb begin
    if (started && !rst) begin
      // Pointers and counts
      assert (occupancy <= 6'd32);
      assert (latest <= 6'd32);
      assert (count <= 6'd32);
      assert (streak <= 5'd16);
      assert (pair_index == u_pairs.next_index);
      assert (!u_fifo.write_pointer[0] || open);

      // Latest burst while it is written, and after it ends
      if (count != 6'd0) begin
        assert (latest == count);
        assert (since == count - 6'd1);
      end else if (reached) begin
        assert (((latest == 6'd32) && (since >= 6'd31)) || ((occupancy == 6'd0) && (pair_index == 4'd0)));
      end else begin
        assert (latest == 6'd0);
      end

      // Before the latest burst's first pair is read, older pairs drain one a cycle, with one
      // cycle lost to the abort of the latest burst
      if (!reached) begin
        assert (older <= occupancy);
        assert ({pair_index, 1'b0} + older[4:0] == 5'd0);
        assert ((latest < 6'd2) || (since <= 6'd30));
        if (latest != 6'd0) begin
          assert ((since >= 6'd15) ? (older == 6'd0) : (older <= 6'd30 - {since[4:0], 1'b0}));
        end else begin
          assert ((since >= 6'd16) ? (older == 6'd0) : (older <= 6'd32 - {since[4:0], 1'b0}));
        end
      end

      // After it, every pair is read as soon as it is written
      if (reached) begin
        assert ((pair_index == taken[3:0]) || ((count == 6'd0) && (occupancy == 6'd0) && (pair_index == 4'd0)));
        assert ({taken, 1'b0} <= latest);
        assert ((since <= 6'd30) || ({taken, 1'b0} + 6'd1 >= latest) || ({1'b0, taken} + 6'd30 >= since));
      end

      // Pairs read in a row after an index 15 belong to the latest burst, which started late enough
      if (streak != 5'd0) begin
        assert ((pair_index == streak[3:0] - 4'd1) || ((streak == 5'd16) && (pair_index == 4'd15)));
      end
      if (streak >= 5'd2) begin
        assert (reached);
        assert (taken == streak - 5'd1);
        assert (since <= {1'b0, streak} + 6'd14);
      end
    end
  end

endmodule
