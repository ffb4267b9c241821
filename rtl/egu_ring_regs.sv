module egu_ring_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic [15:0] errors,
  input  logic        config_valid,
  input  logic        config_start,
  output logic        config_send,
  output logic [63:0] config_data
);

  localparam logic [31:0] Identity = 32'h4547_5501;
  localparam logic [31:0] LearningRateReset = 32'h3C23_D70A;
  localparam logic [31:0] EpsilonReset = 32'h322B_CC77;

  localparam logic [5:0] AddressIdentity = 6'h00;
  localparam logic [5:0] AddressLearningRate = 6'h01;
  localparam logic [5:0] AddressEpsilon = 6'h02;
  localparam logic [5:0] AddressErrors = 6'h03;

  logic [31:0] staged_learning_rate;
  logic [31:0] learning_rate;
  logic [31:0] epsilon;
  logic        commit;
  logic        pending;

  assign commit = write && address == AddressEpsilon;

  // staged and committed values
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_learning_rate <= LearningRateReset;
      learning_rate <= LearningRateReset;
      epsilon <= EpsilonReset;
    end else begin
      if (write && address == AddressLearningRate) begin
        staged_learning_rate <= write_data;
      end
      if (commit) begin
        learning_rate <= staged_learning_rate;
        epsilon <= write_data;
      end
    end
  end

  always_comb begin
    case (address)
      AddressIdentity: read_data = Identity;
      AddressLearningRate: read_data = learning_rate;
      AddressEpsilon: read_data = epsilon;
      AddressErrors: read_data = {16'h0000, errors};
      default: read_data = '0;
    endcase
  end

  // send to the core after reset, after each commit and while the core holds no valid pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b1;
    end else if (commit) begin
      pending <= 1'b1;
    end else if (config_start) begin
      pending <= 1'b0;
    end
  end

  assign config_send = pending || !config_valid;
  assign config_data = {epsilon, learning_rate};

endmodule
