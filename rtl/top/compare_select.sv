module compare_select
  import dingo_pkg::*;
(
  input  logic [METRIC_BITS-1:0] first_metric,
  input  logic [INDEX_BITS-1:0]  first_index,
  input  logic [OUT_BITS-1:0]    first_i,
  input  logic [OUT_BITS-1:0]    first_q,
  input  logic [METRIC_BITS-1:0] second_metric,
  input  logic [INDEX_BITS-1:0]  second_index,
  input  logic [OUT_BITS-1:0]    second_i,
  input  logic [OUT_BITS-1:0]    second_q,
  output logic [METRIC_BITS-1:0] metric,
  output logic [INDEX_BITS-1:0]  index,
  output logic [OUT_BITS-1:0]    winner_i,
  output logic [OUT_BITS-1:0]    winner_q
);

  logic take_second;

  // smaller {metric, index} wins
  assign take_second = {second_metric, second_index} < {first_metric, first_index};

  assign metric = take_second ? second_metric : first_metric;
  assign index = take_second ? second_index : first_index;
  assign winner_i = take_second ? second_i : first_i;
  assign winner_q = take_second ? second_q : first_q;

endmodule
