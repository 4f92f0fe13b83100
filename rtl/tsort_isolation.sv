// ============================================================================
// tsort_isolation.sv : holds a bus low while its valid is low
// ============================================================================
module tsort_isolation #(
  parameter int WIDTH = 32
) (
  input  logic             valid,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  assign data_out = data_in & {WIDTH{valid}};

endmodule
