// History control: per-carrier valid bits, the delay-line SRAM schedule and the shadow line
//
// A burst of a carrier other than the one kept live in the filter is queued as the next
// burst. Its history words are read into the shadow line as soon as the SRAM port is free
// (or taken as zero when its valid bit is clear), and its first pair may then enter the
// filter, which swaps the shadow line with the live line. The outgoing carrier's words are
// written back from the shadow in the cycles after the swap, the first one straight from
// the live line. When the incoming burst turns out malformed while that write-back still runs,
// the outgoing carrier's line is restored from the shadow into the filter and the write-back
// stops, so that the next burst's load never waits behind it.
module iqc_history_ctrl #(
  parameter int TAPS = 31,
  localparam int WORDS = (TAPS - 1) / 2,
  localparam int EVENS = (TAPS - 3) / 4,
  localparam int EVEN_FIRST = WORDS - EVENS
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        start,
  input  logic [3:0]                  start_carrier,
  input  logic                        abort,
  input  logic [3:0]                  abort_carrier,
  input  logic [15:0]                 enabled_pulse,
  input  logic                        head_valid,
  input  logic [3:0]                  head_index,
  output logic                        read,
  output logic                        read_swap,
  output logic                        read_zero,
  output logic [3:0]                  read_carrier,
  input  logic [WORDS-1:0][31:0]      line_odd,
  input  logic [EVENS-1:0][31:0]      line_even,
  output logic [WORDS-1:0][31:0]      shadow_odd,
  output logic [EVENS-1:0][31:0]      shadow_even,
  output logic                        restore,
  output logic                        busy
);

  typedef enum logic [1:0] {
    LOAD_WAIT,
    LOAD_READ,
    LOAD_DONE
  } load_state_t;

  logic [15:0] history_valid;
  logic [3:0]  live_carrier;
  logic        live_keep;

  logic        next_pending;
  logic [3:0]  next_carrier;
  load_state_t load_state;
  logic [3:0]  read_word;
  logic        next_zero;
  logic        next_stale;

  logic        swap_now;
  logic [3:0]  swap_carrier;
  logic        swap_stale;

  logic        capture;
  logic [3:0]  capture_word;

  logic        writeback_active;
  logic [3:0]  writeback_carrier;
  logic [3:0]  writeback_word;
  logic        writeback_clean;
  logic        restore_next;

  // SRAM port
  logic        sram_read;
  logic        zero_decide;
  logic        write_first;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;
  logic [63:0] shadow_word;

  assign sram_read  = next_pending & ((load_state == LOAD_READ) |
                       ((load_state == LOAD_WAIT) & ~writeback_active & history_valid[next_carrier]));
  assign zero_decide = next_pending & (load_state == LOAD_WAIT) & ~writeback_active & ~history_valid[next_carrier];
  assign write_first = swap_now & live_keep;

  assign sram_enable = sram_read | write_first | writeback_active;
  assign sram_write  = ~sram_read;

  always_comb begin
    if (sram_read) begin
      sram_address = {next_carrier, read_word};
    end else if (writeback_active) begin
      sram_address = {writeback_carrier, writeback_word};
    end else begin
      sram_address = {live_carrier, 4'd0};
    end
  end

  // Words below EVEN_FIRST carry no even sample, so their upper half is written as zero.
  // After a swap the shadow holds the outgoing line turned by one word, with its newest word in
  // slot 0, so that a restore can shift it back into the filter the way a pair enters.
  always_comb begin
    shadow_word = '0;
    for (int w = 1; w < WORDS; w++) begin
      if (writeback_word == 4'(w)) begin
        shadow_word[31:0] = shadow_odd[(w + 1) % WORDS];
        if (w >= EVEN_FIRST) begin
          shadow_word[63:32] = shadow_even[(w - EVEN_FIRST + 1) % EVENS];
        end
      end
    end
  end

  assign sram_write_data = writeback_active ? shadow_word : {32'd0, line_odd[0]};

  iqc_sram_256x64 u_delay_line (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // Filter admission
  logic first_ready;

  assign first_ready  = ~next_pending | (load_state == LOAD_DONE);
  assign read         = head_valid & ((head_index != 4'd0) | first_ready);
  assign read_swap    = (head_index == 4'd0) & next_pending;
  assign read_zero    = next_zero;
  assign read_carrier = next_pending ? next_carrier : live_carrier;

  // Same-edge events, applied to the live carrier as it stands after a swap
  logic [3:0]  live_carrier_new;
  logic        live_keep_new;
  logic        start_load;
  logic        cancel;
  logic [15:0] abort_hit;
  logic [15:0] clear_valid;
  logic [15:0] set_valid;
  logic        writeback_last;

  assign live_carrier_new = restore ? writeback_carrier : swap_now ? swap_carrier : live_carrier;
  assign live_keep_new    = (restore ? writeback_clean : swap_now ? ~swap_stale : live_keep) &
                            ~enabled_pulse[live_carrier_new] &
                            ~(abort & (abort_carrier == live_carrier_new));
  assign start_load       = start & ~(live_keep_new & (start_carrier == live_carrier_new));
  assign cancel           = abort & (abort_carrier == next_carrier);
  assign writeback_last   = writeback_active & (writeback_word == 4'(WORDS - 1));

  // Abort of the carrier that the filter took in while the one before is still written back
  assign restore_next     = abort & (abort_carrier == live_carrier_new) & (write_first | writeback_active);

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      abort_hit[c]   = abort & (abort_carrier == 4'(c));
      clear_valid[c] = enabled_pulse[c] | abort_hit[c] | (write_first & (live_carrier == 4'(c)));
      set_valid[c]   = writeback_last & writeback_clean & (writeback_carrier == 4'(c));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      history_valid     <= '0;
      live_carrier      <= '0;
      live_keep         <= 1'b0;
      next_pending      <= 1'b0;
      next_carrier      <= '0;
      load_state        <= LOAD_WAIT;
      read_word         <= '0;
      next_zero         <= 1'b0;
      next_stale        <= 1'b0;
      swap_now          <= 1'b0;
      swap_carrier      <= '0;
      swap_stale        <= 1'b0;
      capture           <= 1'b0;
      capture_word      <= '0;
      writeback_active  <= 1'b0;
      writeback_carrier <= '0;
      writeback_word    <= '0;
      writeback_clean   <= 1'b0;
      restore           <= 1'b0;
    end else begin
      history_valid <= (history_valid | set_valid) & ~clear_valid;
      live_carrier  <= live_carrier_new;
      live_keep     <= live_keep_new;
      capture       <= sram_read;
      capture_word  <= read_word;
      restore       <= restore_next;

      // Load of the next burst's history
      if (sram_read) begin
        read_word <= read_word + 4'd1;
        if (read_word == 4'(WORDS - 1)) begin
          load_state <= LOAD_DONE;
        end else begin
          load_state <= LOAD_READ;
        end
      end
      if (zero_decide) begin
        next_zero  <= 1'b1;
        load_state <= LOAD_DONE;
      end
      // An enable of the loading carrier lets its burst run on the loaded history but
      // keeps none of it afterwards, so the first burst accepted after an enable starts
      // from zero.
      if (next_pending & enabled_pulse[next_carrier]) begin
        next_stale <= 1'b1;
      end

      // First pair of the next burst enters the filter; the swap follows one edge later
      swap_now <= read & read_swap;
      if (read & read_swap) begin
        swap_carrier <= next_carrier;
        swap_stale   <= next_stale | enabled_pulse[next_carrier];
        next_pending <= 1'b0;
      end else if (cancel | (restore & (next_carrier == writeback_carrier))) begin
        next_pending <= 1'b0;
      end

      if (start_load) begin
        next_pending <= 1'b1;
        next_carrier <= start_carrier;
        load_state   <= LOAD_WAIT;
        read_word    <= '0;
        next_zero    <= 1'b0;
        next_stale   <= 1'b0;
      end

      // Write-back of the outgoing carrier
      if (writeback_active) begin
        writeback_word <= writeback_word + 4'd1;
        if (writeback_last) begin
          writeback_active <= 1'b0;
        end
        if (enabled_pulse[writeback_carrier] | abort_hit[writeback_carrier]) begin
          writeback_clean <= 1'b0;
        end
      end
      if (restore) begin
        writeback_active <= 1'b0;
      end
      if (write_first) begin
        writeback_active  <= 1'b1;
        writeback_carrier <= live_carrier;
        writeback_word    <= 4'd1;
        writeback_clean   <= ~enabled_pulse[live_carrier];
      end
    end
  end

  // Shadow line
  always_ff @(posedge clk) begin
    if (swap_now) begin
      for (int w = 0; w < WORDS; w++) begin
        shadow_odd[(w + 1) % WORDS] <= line_odd[w];
      end
      for (int e = 0; e < EVENS; e++) begin
        shadow_even[(e + 1) % EVENS] <= line_even[e];
      end
    end else if (capture) begin
      for (int w = 0; w < WORDS; w++) begin
        if (capture_word == 4'(w)) begin
          shadow_odd[w] <= sram_read_data[31:0];
          if (w >= EVEN_FIRST) begin
            shadow_even[w - EVEN_FIRST] <= sram_read_data[63:32];
          end
        end
      end
    end
  end

  assign busy = next_pending | swap_now | capture | writeback_active | restore;

endmodule
