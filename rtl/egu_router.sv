module egu_router (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [4:0][1:0]  head_bank,
  input  logic [4:0][174:0] head_flit,
  input  logic [4:0]       head_pop,
  input  logic [4:0]       head_offer,
  output logic [4:0][3:0]  bank_ready,
  input  logic [3:0][4:0]  bank_credit,
  output logic [4:0][174:0] send_flit,
  output logic [3:0][4:0]  send_valid
);

  // credit capture
  logic [3:0][4:0] credit_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= '0;
    end else begin
      credit_returned <= bank_credit;
    end
  end

  for (genvar port = 0; port < 5; port++) begin : g_port
    logic [3:0][2:0] credits;
    logic [3:0]      available;
    logic [3:0]      target;
    logic            go;
    logic            send_clk;
    logic [174:0]    sent;

    // a credit captured this cycle can be spent at once; the receiver pops its head when its
    // owner bank is ready, and that pop sends the head on
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign available[bank] = credits[bank] != 3'd0 || credit_returned[bank][port];
      assign bank_ready[port][bank] = available[bank];
      assign target[bank] = head_bank[port] == bank;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credits[bank] <= 3'd5;
        end else begin
          credits[bank] <= credits[bank] + {2'b00, credit_returned[bank][port]} - {2'b00, go && target[bank]};
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          send_valid[bank][port] <= 1'b0;
        end else begin
          send_valid[bank][port] <= go && target[bank];
        end
      end
    end

    assign go = head_pop[port];

    // send register, loaded whenever the receiver offers a head, so that its clock gate's enable
    // comes from the receiver's registers and not from the pop: a bank takes the stream only with
    // its valid, which follows the pop
    egu_clock_gate u_send_gate (
      .clk         (clk),
      .enable      (head_offer[port]),
      .test_enable (scan_en),
      .gated_clk   (send_clk)
    );

    always_ff @(posedge send_clk) begin
      sent <= head_flit[port];
    end

    assign send_flit[port] = sent;
  end

endmodule
