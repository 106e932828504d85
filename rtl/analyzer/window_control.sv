// Window counter, sample tags for the accumulators and the coefficient prefetch requests.
module window_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,    // A0
  input  logic        sync_start,      // A0
  input  logic        run,
  input  logic [7:0]  window_periods,
  input  logic [4:0]  tone_shift,
  output logic        coef_slot,       // A2
  output logic        coef_half,       // A2
  output logic        accumulate,      // A6
  output logic        restart,         // A6
  output logic        discard,         // A7
  output logic        latch,           // A7
  output logic        prefetch_read,
  output logic [5:0]  prefetch_row,
  output logic        window_active,
  output logic [15:0] close_number,
  output logic [4:0]  close_shift
);

  // WINDOW COUNTER
  // The sample of a sync_start cycle still belongs to the window in progress, and the first valid
  // cycle after it is n = 0 of the new window.
  logic [14:0] count;
  logic [15:0] window_count;
  logic [7:0]  period_last;   // working window length in periods, minus one
  logic [4:0]  shift_work;
  logic        counting;
  logic        first;
  logic        last;

  assign counting = window_active & sample_valid;
  assign first = counting & (count == '0);
  assign last = counting & (count[6:0] == 7'h7F) & (count[14:7] == period_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      count <= '0;
      window_count <= '0;
    end else if (sync_start) begin
      window_active <= run;
      count <= '0;
      window_count <= '0;
    end else begin
      window_active <= window_active & run;
      if (last) begin
        count <= '0;
        window_count <= window_count + 16'd1;
      end else if (counting) begin
        count <= count + 15'd1;
      end
    end
  end

  // WORKING COPIES
  // Loaded at the end of the closing cycle, so a write applied in that same cycle waits one window.
  logic work_clk;
  logic close_clk;

  clock_gate u_work_gate (
    .clk        (clk),
    .enable     (sync_start | last | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      period_last <= '0;
      shift_work <= '0;
    end else begin
      period_last <= (window_periods == '0) ? '0 : window_periods - 8'd1;
      shift_work <= (tone_shift > 5'd24) ? 5'd24 : tone_shift;
    end
  end

  clock_gate u_close_gate (
    .clk        (clk),
    .enable     (last),
    .test_enable(scan_en),
    .gated_clk  (close_clk)
  );

  always_ff @(posedge close_clk) begin
    close_number <= window_count;
    close_shift <= shift_work;
  end

  // SAMPLE TAGS (A1 TO A7)
  logic [6:1] sample_tag;
  logic [6:1] first_tag;
  logic [7:1] last_tag;
  logic [7:1] start_tag;
  logic [2:1] slot_tag;
  logic [2:1] half_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_tag <= '0;
      first_tag <= '0;
      last_tag <= '0;
      start_tag <= '0;
    end else begin
      sample_tag <= {sample_tag[5:1], counting};
      first_tag <= {first_tag[5:1], first};
      last_tag <= {last_tag[6:1], last};
      start_tag <= {start_tag[6:1], sync_start};
    end
  end

  always_ff @(posedge clk) begin
    slot_tag <= {slot_tag[1], count[1]};
    half_tag <= {half_tag[1], count[0]};
  end

  assign coef_slot = slot_tag[2];
  assign coef_half = half_tag[2];
  assign accumulate = sample_tag[6];
  assign restart = first_tag[6];
  assign latch = last_tag[7];

  // A start clears the latest result set in step with the latch, so a window
  // that closed before the start is still dropped.
  assign discard = start_tag[7];

  // COEFFICIENT PREFETCH
  // A start fetches rows 0 and 1 in two cycles, and the last use of row r fetches row r + 2 into its slot
  // (not in a start's cycle, whose fetch of row 0 takes the slot).
  logic start_fetch;
  logic second_row_pending;

  assign start_fetch = sync_start & run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_read <= 1'b0;
      second_row_pending <= 1'b0;
    end else begin
      prefetch_read <= start_fetch | second_row_pending | (counting & ~sync_start & count[0]);
      second_row_pending <= start_fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (start_fetch) begin
      prefetch_row <= 6'd0;
    end else if (second_row_pending) begin
      prefetch_row <= 6'd1;
    end else begin
      prefetch_row <= count[6:1] + 6'd2;
    end
  end

endmodule
