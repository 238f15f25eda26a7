module request_steering (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic [1:0]  head_valid,
  input  logic [49:0] head_data [2],
  input  logic [1:0]  port_hold,
  input  logic [1:0]  config_pop,
  output logic [1:0]  head_pop,
  input  logic [7:0]  credit_return,
  output logic [7:0]  steer_valid,
  output logic [49:0] steer_data [8]
);

  localparam logic [3:0] CREDITS = 4'd8;

  logic [1:0]  request;
  logic [2:0]  channel [2];
  logic [49:0] mapped [2];
  logic [7:0]  credit_ok;
  logic [1:0]  port_ok;
  logic        conflict;
  logic [1:0]  grant;
  logic        priority_port;

  // address hash and field map
  for (genvar p = 0; p < 2; p++) begin : gen_port
    logic [37:6] address;

    assign address = head_data[p][31:0];
    assign request[p] = head_valid[p] & ~head_data[p][49] & ~port_hold[p];
    assign channel[p] = address[8:6] ^ address[17:15] ^ address[26:24];
    assign mapped[p] = {head_data[p][48], head_data[p][47:32], address[9], address[12:10], address[14:13], address[37:22], address[21:15], 4'd0};
    assign port_ok[p] = request[p] & credit_ok[channel[p]];
  end

  // round-robin only between two requests for one channel
  assign conflict = port_ok[0] & port_ok[1] & (channel[0] == channel[1]);
  assign grant[0] = port_ok[0] & (~conflict | ~priority_port);
  assign grant[1] = port_ok[1] & (~conflict | priority_port);
  assign head_pop = grant | config_pop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_port <= 1'b0;
    end else if (conflict) begin
      priority_port <= grant[0];
    end
  end

  for (genvar c = 0; c < 8; c++) begin : gen_channel
    logic [3:0]  credit_count;
    logic        load;
    logic        select;
    logic        data_clk;
    logic [49:0] data_q;

    assign select = grant[1] & (channel[1] == 3'(c));
    assign load = grant[0] & (channel[0] == 3'(c)) | select;
    assign credit_ok[c] = credit_count != 4'd0;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit_count <= CREDITS;
        steer_valid[c] <= 1'b0;
      end else begin
        credit_count <= credit_count - 4'(load) + 4'(credit_return[c]);
        steer_valid[c] <= load;
      end
    end

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= select ? mapped[1] : mapped[0];
    end

    assign steer_data[c] = data_q;
  end

endmodule
