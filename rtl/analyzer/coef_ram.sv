// Coefficient table macro with the staging register that assembles whole rows.
module coef_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         prefetch_read,
  input  logic [5:0]   prefetch_row,
  input  logic         word_write,
  input  logic [5:0]   word_row,
  input  logic [2:0]   word_index,
  input  logic [31:0]  word_data,
  output logic         word_completes_row,
  input  logic         table_read,
  input  logic [5:0]   table_row,
  output logic         table_read_grant,
  output logic         row_written,
  output logic [5:0]   stage_row,
  output logic [255:0] stage_data,
  output logic [255:0] read_data
);

  // STAGING REGISTER
  logic [7:0]       written_words;
  logic [7:0]       words_next;
  logic [7:0][31:0] stage_words;
  logic [7:0]       word_clk;
  logic             row_full;
  logic             same_row;

  // A word of another row discards the partial row and starts the new one.
  assign same_row = (written_words != '0) & (word_row == stage_row);
  assign words_next = (same_row ? written_words : 8'h00) | (8'h01 << word_index);
  assign word_completes_row = word_write & (&words_next);
  assign row_full = &written_words;
  assign stage_data = stage_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_words <= '0;
    end else if (word_write) begin
      written_words <= words_next;
    end else if (row_written) begin
      written_words <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_write) begin
      stage_row <= word_row;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_word
    clock_gate u_gate (
      .clk        (clk),
      .enable     (word_write & (word_index == 3'(k))),
      .test_enable(scan_en),
      .gated_clk  (word_clk[k])
    );

    logic [31:0] data;

    always_ff @(posedge word_clk[k]) begin
      data <= word_data;
    end

    assign stage_words[k] = data;
  end

  // PORT ARBITRATION
  // The prefetch always gets the macro, then a staged row, then a register read.
  logic       enable;
  logic       write;
  logic [5:0] address;

  assign row_written = row_full & ~prefetch_read;
  assign table_read_grant = table_read & ~prefetch_read & ~row_full;
  assign enable = prefetch_read | row_full | table_read;
  assign write = row_written;

  always_comb begin
    if (prefetch_read) begin
      address = prefetch_row;
    end else if (row_full) begin
      address = stage_row;
    end else begin
      address = table_row;
    end
  end

  fakeram7_64x256 u_macro (
    .rd_out (read_data),
    .addr_in(address),
    .we_in  (write),
    .wd_in  (stage_data),
    .clk    (clk),
    .ce_in  (enable)
  );

endmodule
