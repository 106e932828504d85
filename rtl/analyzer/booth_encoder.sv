// Radix-4 Booth digits of a signed 8-bit coefficient.
module booth_encoder (
  input  logic [7:0] multiplier,
  output logic [3:0] one,
  output logic [3:0] two,
  output logic [3:0] negative
);

  for (genvar i = 0; i < 4; i++) begin : g_digit
    logic lower;

    if (i == 0) begin : g_first
      assign lower = 1'b0;
    end else begin : g_next
      assign lower = multiplier[2*i-1];
    end

    assign one[i] = multiplier[2*i] ^ lower;
    assign two[i] = (multiplier[2*i+1] & ~multiplier[2*i] & ~lower) | (~multiplier[2*i+1] & multiplier[2*i] & lower);
    assign negative[i] = multiplier[2*i+1];
  end

endmodule
