module config_decoder (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [1:0]  word_valid,
  input  logic [3:0]  word_register [2],
  input  logic [15:0] word_value [2],
  output logic [1:0]  word_pop,
  output logic [1:0]  port_hold,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_start,
  output logic [15:0] window_length
);

  localparam logic [3:0] REGISTER_THRESHOLD = 4'd0;
  localparam logic [3:0] REGISTER_DECAY_RATE = 4'd1;
  localparam logic [3:0] REGISTER_WINDOW = 4'd2;

  logic [1:0] eligible;
  logic [1:0] threshold_word;
  logic [1:0] decay_rate_word;
  logic [1:0] window_word;
  logic [1:0] ring_word;
  logic [1:0] want;
  logic [1:0] take;
  logic       priority_port;
  logic       ring_busy;
  logic       second_pending;
  logic [7:0] second_flit;
  logic       expect_second;
  logic       release_hold;

  // legality, with value bits above the register width ignored
  for (genvar p = 0; p < 2; p++) begin : gen_port
    assign eligible[p] = word_valid[p] & ~port_hold[p];
    assign threshold_word[p] = (word_register[p] == REGISTER_THRESHOLD) & (word_value[p][11:0] != 12'd0);
    assign decay_rate_word[p] = (word_register[p] == REGISTER_DECAY_RATE) & (word_value[p][3:0] != 4'd0);
    assign window_word[p] = (word_register[p] == REGISTER_WINDOW) & (word_value[p][15:8] != 8'd0);
    assign ring_word[p] = threshold_word[p] | decay_rate_word[p];
    assign want[p] = eligible[p] & (window_word[p] | ring_word[p] & ~ring_busy);
  end

  // one packet a cycle, alternating when both ports offer one
  assign take[0] = want[0] & (~want[1] | ~priority_port);
  assign take[1] = want[1] & (~want[0] | priority_port);

  // illegal values and unused codes leave without effect
  assign word_pop = take | eligible & ~ring_word & ~window_word;

  logic        take_ring;
  logic        take_window;
  logic        take_decay_rate;
  logic [15:0] take_value;

  assign take_ring = take[0] & ring_word[0] | take[1] & ring_word[1];
  assign take_window = take[0] & window_word[0] | take[1] & window_word[1];
  assign take_decay_rate = take[0] & decay_rate_word[0] | take[1] & decay_rate_word[1];
  assign take_value = take[1] ? word_value[1] : word_value[0];

  logic [7:0] first_flit;
  logic [7:0] next_second_flit;

  assign first_flit = {1'b1, 2'b00, take_decay_rate, take_decay_rate ? 4'd0 : take_value[11:8]};
  assign next_second_flit = take_decay_rate ? {4'd0, take_value[3:0]} : take_value[7:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_port <= 1'b0;
    end else if (want[0] & want[1]) begin
      priority_port <= take[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_length <= 16'd1024;
    end else if (take_window) begin
      window_length <= take_value;
    end
  end

  // ring transmit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ring_out_valid <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      ring_out_valid <= take_ring | second_pending;
      second_pending <= take_ring;
    end
  end

  always_ff @(posedge clk) begin
    if (take_ring) begin
      second_flit <= next_second_flit;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= second_pending ? second_flit : first_flit;
  end

  // ring return
  assign release_hold = ring_in_valid & expect_second;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expect_second <= 1'b0;
      ring_busy <= 1'b0;
      port_hold <= 2'b00;
    end else begin
      expect_second <= expect_second ? ~ring_in_valid : ring_in_valid & ring_in_start;
      ring_busy <= ring_busy & ~release_hold | take_ring;
      port_hold <= port_hold & {2{~release_hold}} | take & ring_word;
    end
  end

endmodule
