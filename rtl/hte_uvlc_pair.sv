module hte_uvlc_pair (
  input  logic       line_first,
  input  logic [3:0] u0,
  input  logic [3:0] u1,
  output logic [2:0] prefix0,
  output logic [1:0] prefix0_length,
  output logic [4:0] suffix0,
  output logic [2:0] suffix0_length,
  output logic [2:0] prefix1,
  output logic [1:0] prefix1_length,
  output logic [4:0] suffix1,
  output logic [2:0] suffix1_length,
  output logic       mel_present,
  output logic       mel_symbol
);

  logic both_above_two;
  logic single_bit;
  logic [3:0] coded0;
  logic [3:0] coded1;

  // initial line pair rules
  assign both_above_two = (u0 > 4'd2) & (u1 > 4'd2);
  assign mel_present = line_first & (u0 != 4'd0) & (u1 != 4'd0);
  assign mel_symbol = both_above_two;
  assign single_bit = line_first & (u0 > 4'd2) & (u1 != 4'd0) & (u1 <= 4'd2);

  assign coded0 = (line_first & both_above_two) ? u0 - 4'd2 : u0;
  assign coded1 = (line_first & both_above_two) ? u1 - 4'd2 : u1;

  function automatic logic [12:0] uvlc(input logic [3:0] u);
    logic [2:0] prefix;
    logic [1:0] prefix_length;
    logic [4:0] suffix;
    logic [2:0] suffix_length;
    prefix = '0;
    prefix_length = '0;
    suffix = '0;
    suffix_length = '0;
    if (u == 4'd1) begin
      prefix = 3'b001;
      prefix_length = 2'd1;
    end else if (u == 4'd2) begin
      prefix = 3'b010;
      prefix_length = 2'd2;
    end else if (u == 4'd3 || u == 4'd4) begin
      prefix = 3'b100;
      prefix_length = 2'd3;
      suffix = 5'(u - 4'd3);
      suffix_length = 3'd1;
    end else if (u >= 4'd5) begin
      prefix_length = 2'd3;
      suffix = 5'(u - 4'd5);
      suffix_length = 3'd5;
    end
    return {prefix, prefix_length, suffix, suffix_length};
  endfunction

  assign {prefix0, prefix0_length, suffix0, suffix0_length} = uvlc(coded0);

  // u1 of 1 or 2 takes a single bit in place of its prefix
  always_comb begin
    {prefix1, prefix1_length, suffix1, suffix1_length} = uvlc(coded1);
    if (single_bit) begin
      prefix1 = {2'b00, u1 == 4'd2};
      prefix1_length = 2'd1;
      suffix1 = '0;
      suffix1_length = '0;
    end
  end

endmodule
