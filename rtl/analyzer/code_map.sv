// Missing-code map update in rotating phase, and the clear sweep.
module code_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] samples,       // A0
  input  logic        sample_valid,  // A0
  input  logic        sync_start,    // A0
  input  logic        map_enable,
  input  logic        clear_start,
  input  logic        read_enable,
  input  logic [5:0]  read_row,
  output logic [63:0] read_data,
  output logic        clear_busy
);

  logic [7:0][11:0] codes;

  assign codes = samples;

  // PHASE SELECT (A1)
  // The sample of a sync_start cycle still takes the old phase, and the next valid cycle takes phase 0.
  logic [2:0]  phase;
  logic        update_a1;
  logic [11:0] code_a1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      update_a1 <= 1'b0;
    end else begin
      if (sync_start) begin
        phase <= '0;
      end else if (sample_valid) begin
        phase <= phase + 3'd1;
      end
      update_a1 <= sample_valid & map_enable;
    end
  end

  always_ff @(posedge clk) begin
    code_a1 <= codes[phase];
  end

  // CLEAR SWEEP
  logic [5:0] clear_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      clear_row <= '0;
    end else if (clear_busy) begin
      clear_row <= clear_row + 6'd1;
      if (clear_row == 6'd63) begin
        clear_busy <= 1'b0;
      end
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_row <= '0;
    end
  end

  // MAP WRITE
  // An update that meets a clear row write is dropped, since the clear would erase it anyway.
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_mask;

  assign write_enable = clear_busy | update_a1;
  assign write_address = clear_busy ? clear_row : code_a1[11:6];
  assign write_mask = clear_busy ? '1 : (64'd1 << code_a1[5:0]);

  code_map_ram u_ram (
    .clk          (clk),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   ({64{~clear_busy}}),
    .write_mask   (write_mask),
    .read_enable  (read_enable),
    .read_address (read_row),
    .read_data    (read_data)
  );

endmodule
