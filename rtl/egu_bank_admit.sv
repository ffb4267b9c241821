module egu_bank_admit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  head_valid,
  input  logic [4:0]  head_first,
  input  logic [4:0]  head_present,
  input  logic [4:0]  head_joinable,
  input  logic [4:0]  head_busy,
  input  logic [15:0] free_entries,
  output logic [4:0]  grant,
  output logic        picking,
  output logic [4:0]  in_credit
);

  // free entries a new row must leave for rows already open
  localparam int RESERVE = 0;

  logic [4:0] admissible;
  logic [4:0] last_port;
  logic [4:0] blocked;
  logic [RESERVE+1:0] at_least;
  logic               new_allowed;

  // thermometer count of free entries, short for a small reserve
  always_comb begin
    at_least = '0;
    at_least[0] = 1'b1;
    for (int k = 0; k < 16; k++) begin
      for (int j = RESERVE + 1; j > 0; j--) begin
        at_least[j] = at_least[j] | (at_least[j - 1] & free_entries[k]);
      end
    end
  end

  assign new_allowed = at_least[RESERVE + 1];

  // admission rule
  assign admissible = head_valid & ~head_busy & ((head_present & head_joinable) | (~head_present & head_first & {5{new_allowed}}));

  // round robin, starting after the port picked last
  always_comb begin
    for (int p = 0; p < 5; p++) begin
      blocked[p] = 1'b0;
      for (int j = 1; j < 5; j++) begin
        logic between;
        between = 1'b1;
        for (int i = 1; i <= j; i++) begin
          between = between & !last_port[(p + 5 - i) % 5];
        end
        blocked[p] = blocked[p] | (admissible[(p + 5 - j) % 5] & between);
      end
      grant[p] = admissible[p] & !blocked[p];
    end
  end

  assign picking = |admissible;

  // credit return, one pulse per beat leaving its queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_port <= 5'b10000;
      in_credit <= '0;
    end else begin
      if (picking) begin
        last_port <= grant;
      end
      in_credit <= grant;
    end
  end

endmodule
