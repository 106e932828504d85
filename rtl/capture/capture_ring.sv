// Ring write control, gap records and the ring read port.
module capture_ring (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [383:0]     smp_data,         // capture input register
  input  logic [3:0]       smp_valid,
  input  logic             arm,
  input  logic             disarm,
  input  logic             trigger,
  input  logic [8:0]       post_rows,
  input  logic             ring_rd_req,
  input  logic [9:0]       ring_rd_offset,
  output logic             ring_rd_ack,
  output logic             ring_rd_err,
  output logic [383:0]     ring_rd_data,
  output logic             armed,
  output logic             trigger_recorded,
  output logic             stopped,
  output logic             stop_pulse,
  output logic [8:0]       trigger_row,
  output logic [9:0]       rows_written,
  output logic [3:0]       gap_seen,
  output logic [3:0][8:0]  gap_first,
  output logic [3:0][8:0]  gap_last,
  output logic [3:0][9:0]  gap_after
);

  localparam int CONVERTERS = 4;
  localparam logic [9:0] ROWS = 10'd512;

  logic         write_next;
  logic         write;
  logic [383:0] write_data;
  logic [3:0]   write_valid;
  logic [8:0]   write_row;
  logic         record;
  logic         last;
  logic [8:0]   rows_after;
  logic [9:0]   rows_after_plus;
  logic         below_post_rows;

  logic         read_request;
  logic [9:0]   read_offset;
  logic [10:0]  read_distance;
  logic         inside_written;
  logic         readable;
  logic         read_issue;
  logic         read_refused;
  logic [8:0]   read_row;
  logic         read_return;
  logic         read_refused_late;
  logic [383:0] read_data;

  // WRITE STAGE
  // A row enters the write register one cycle after the input register and
  // is written to the macros in that cycle.
  assign write_next = armed & ~arm & ~disarm & ~last;

  capture_gated_register #(
    .WIDTH    (388),
    .USE_RESET(1'b0)
  ) u_write_data (
    .clk    (clk),
    .reset  (reset),
    .scan_en(scan_en),
    .load   (write_next),
    .d      ({smp_valid, smp_data}),
    .q      ({write_valid, write_data})
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      write <= 1'b0;
    end else begin
      write <= write_next;
    end
  end

  // ARM, TRIGGER ROW AND STOP
  assign record = write & trigger & ~trigger_recorded;

  capture_prefix_adder #(
    .WIDTH(10)
  ) u_rows_after_increment (
    .a       ({1'b0, rows_after}),
    .b       (10'd0),
    .carry_in(1'b1),
    .sum     (rows_after_plus)
  );

  capture_less_than #(
    .WIDTH(10)
  ) u_post_rows (
    .a   (rows_after_plus),
    .b   ({1'b0, post_rows}),
    .less(below_post_rows)
  );

  always_comb begin
    if (record) begin
      last = (post_rows == 9'd0);
    end else begin
      last = write & trigger_recorded & ~below_post_rows;
    end
  end

  assign stop_pulse = last & ~arm;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      stopped <= 1'b0;
      trigger_recorded <= 1'b0;
      trigger_row <= '0;
      rows_after <= '0;
      rows_written <= '0;
      write_row <= '0;
    end else if (arm) begin
      armed <= 1'b1;
      stopped <= 1'b0;
      trigger_recorded <= 1'b0;
      trigger_row <= '0;
      rows_after <= '0;
      rows_written <= '0;
      write_row <= '0;
    end else begin
      if (disarm | last) begin
        armed <= 1'b0;
      end
      if (last) begin
        stopped <= 1'b1;
      end
      if (record) begin
        trigger_recorded <= 1'b1;
        trigger_row <= write_row;
      end
      if (write & trigger_recorded) begin
        rows_after <= rows_after_plus[8:0];
      end
      if (write & (rows_written != ROWS)) begin
        rows_written <= rows_written + 10'd1;
      end
      if (write) begin
        write_row <= write_row + 9'd1;
      end
    end
  end

  // GAP RECORDS
  for (genvar c = 0; c < CONVERTERS; c++) begin : g_gap
    always_ff @(posedge clk) begin
      if (reset | arm) begin
        gap_seen[c] <= 1'b0;
        gap_first[c] <= '0;
        gap_last[c] <= '0;
        gap_after[c] <= '0;
      end else if (write & ~write_valid[c]) begin
        gap_seen[c] <= 1'b1;
        if (!gap_seen[c]) begin
          gap_first[c] <= write_row;
        end
        gap_last[c] <= write_row;
        gap_after[c] <= '0;
      end else if (write & gap_seen[c] & (gap_after[c] != ROWS)) begin
        gap_after[c] <= gap_after[c] + 10'd1;
      end
    end
  end

  // READ CHECK
  // A row is readable when 0 <= a - o <= N - 1, with a the rows written after
  // the trigger row, o the offset and N the rows written since arming.
  always_ff @(posedge clk) begin
    read_request <= ring_rd_req;
    read_offset <= ring_rd_offset;
  end

  capture_prefix_adder #(
    .WIDTH(11)
  ) u_read_distance (
    .a       ({2'b00, rows_after}),
    .b       (~{read_offset[9], read_offset}),
    .carry_in(1'b1),
    .sum     (read_distance)
  );

  capture_less_than #(
    .WIDTH(10)
  ) u_read_window (
    .a   (read_distance[9:0]),
    .b   (rows_written),
    .less(inside_written)
  );

  assign readable = ~armed & trigger_recorded & ~read_distance[10] & inside_written;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issue <= 1'b0;
      read_refused <= 1'b0;
      read_return <= 1'b0;
      read_refused_late <= 1'b0;
      ring_rd_ack <= 1'b0;
      ring_rd_err <= 1'b0;
    end else begin
      read_issue <= read_request & readable;
      read_refused <= read_request & ~readable;
      read_return <= read_issue;
      read_refused_late <= read_refused;
      ring_rd_ack <= read_return | read_refused_late;
      ring_rd_err <= read_refused_late;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= trigger_row + read_offset[8:0];
  end

  // MACROS
  ring_ram u_ring_ram (
    .clk         (clk),
    .write_enable(write),
    .write_row   (write_row),
    .write_data  (write_data),
    .read_enable (read_issue),
    .read_row    (read_row),
    .read_data   (read_data)
  );

  capture_gated_register #(
    .WIDTH    (384),
    .USE_RESET(1'b0)
  ) u_read_data (
    .clk    (clk),
    .reset  (reset),
    .scan_en(scan_en),
    .load   (read_return),
    .d      (read_data),
    .q      (ring_rd_data)
  );

endmodule
