module hte_sample_exponent (
  input  logic [14:0] mu,
  input  logic        sign,
  output logic [15:0] value,
  output logic [4:0]  exponent,
  output logic        significant
);

  logic [15:0] odd_value;

  assign significant = |mu;
  assign value = {mu - 15'd1, sign};

  // E = bit length of 2 mu - 1
  assign odd_value = {mu - 15'd1, 1'b1};

  always_comb begin
    exponent = '0;
    for (int i = 0; i < 16; i++)
      if (odd_value[i])
        exponent = 5'(i + 1);
    if (!significant)
      exponent = '0;
  end

endmodule
