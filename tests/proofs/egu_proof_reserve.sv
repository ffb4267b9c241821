module egu_proof_reserve (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  head_valid,
  input  logic [4:0]  head_first,
  input  logic [4:0]  head_present,
  input  logic [4:0]  head_joinable,
  input  logic [4:0]  head_busy,
  input  logic [15:0] free_entries,
  output logic        differ
);

  logic [4:0] grant;
  logic       picking;
  logic [4:0] in_credit;
  logic [4:0] changed_grant;
  logic       changed_picking;
  logic [4:0] changed_in_credit;

  egu_bank_admit u_admit (
    .clk           (clk),
    .rst_n         (rst_n),
    .head_valid    (head_valid),
    .head_first    (head_first),
    .head_present  (head_present),
    .head_joinable (head_joinable),
    .head_busy     (head_busy),
    .free_entries  (free_entries),
    .grant         (grant),
    .picking       (picking),
    .in_credit     (in_credit)
  );

  egu_bank_admit_changed u_changed (
    .clk           (clk),
    .rst_n         (rst_n),
    .head_valid    (head_valid),
    .head_first    (head_first),
    .head_present  (head_present),
    .head_joinable (head_joinable),
    .head_busy     (head_busy),
    .free_entries  (free_entries),
    .grant         (changed_grant),
    .picking       (changed_picking),
    .in_credit     (changed_in_credit)
  );

  assign differ = {grant, picking, in_credit} != {changed_grant, changed_picking, changed_in_credit};

endmodule
