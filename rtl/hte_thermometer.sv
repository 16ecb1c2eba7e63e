module hte_thermometer #(
  parameter int VALUE_BITS = 8,
  parameter int WIDTH = 160
) (
  input  logic [VALUE_BITS-1:0] value,
  output logic [WIDTH-1:0]      below
);

  // below[q] = q < value, decoded from the upper bits and the low three
  localparam int GROUPS = (WIDTH + 7) / 8;

  logic [GROUPS-1:0] group_below;
  logic [GROUPS-1:0] group_equal;
  logic [7:0]        low_below;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_below[g] = g < int'(value[VALUE_BITS-1:3]);
      group_equal[g] = g == int'(value[VALUE_BITS-1:3]);
    end
    for (int i = 0; i < 8; i++) begin
      low_below[i] = i < int'(value[2:0]);
    end
    for (int q = 0; q < WIDTH; q++) begin
      below[q] = group_below[q / 8] || (group_equal[q / 8] && low_below[q % 8]);
    end
  end

endmodule
