module score_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        threshold_write,
  input  logic [11:0] threshold_value,
  input  logic        rate_write,
  input  logic [3:0]  rate_value,
  input  logic [3:0]  epoch_in,
  input  logic        sweep_idle,
  input  logic        building,
  input  logic        broadcast_valid,
  output logic [11:0] threshold,
  output logic [3:0]  rate_next,
  output logic        rate_apply,
  output logic        rate_start,
  output logic        rate_pass,
  output logic        build_start,
  output logic [3:0]  epoch_used,
  output logic        epoch_step,
  output logic        epoch_wrap,
  output logic        epoch_waiting,
  output logic        kill,
  output logic        lookup_enable,
  output logic        clearing,
  output logic [6:0]  clear_word,
  output logic        relookup_all,
  output logic        relookup_blocked
);

  logic rate_pending;
  logic frozen;

  // threshold and rate registers
  always_ff @(posedge clk) begin
    if (rst) begin
      threshold <= 12'd4095;
    end else if (threshold_write) begin
      threshold <= threshold_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rate_write) begin
      rate_next <= rate_value;
    end
  end

  // rate change: sweep at the old rate, then apply
  assign rate_start = rate_pending & ~rate_pass & ~clearing;
  assign rate_apply = rate_pending & (clearing | (rate_pass & sweep_idle));
  assign build_start = threshold_write | rate_apply;

  always_ff @(posedge clk) begin
    if (rst) begin
      rate_pending <= 1'b0;
      rate_pass <= 1'b0;
    end else begin
      rate_pending <= rate_write | (rate_pending & ~rate_apply);
      rate_pass <= rate_start | (rate_pass & ~rate_apply);
    end
  end

  // epoch used by the pipelines
  assign frozen = clearing | rate_pending | building | build_start;
  assign epoch_waiting = (epoch_in != epoch_used);
  assign epoch_step = epoch_waiting & ~frozen;
  assign epoch_wrap = epoch_step & (epoch_used[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_used <= 4'd0;
    end else if (epoch_step) begin
      epoch_used <= epoch_used + 4'd1;
    end
  end

  // re-lookup pulses
  // relookup_blocked repeats once when a broadcast computed at the old epoch lands with it, so an entry
  // that broadcast blocks is made pending again whichever order the queue applies the two in
  always_ff @(posedge clk) begin
    if (rst) begin
      relookup_all <= 1'b0;
      relookup_blocked <= 1'b0;
    end else begin
      relookup_all <= build_start;
      relookup_blocked <= epoch_step | (relookup_blocked & broadcast_valid);
    end
  end

  assign kill = relookup_all | relookup_blocked;
  assign lookup_enable = ~clearing & ~building & ~kill;

  // clearing after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_word <= 7'd0;
    end else if (clearing) begin
      clearing <= (clear_word != 7'd127);
      clear_word <= clear_word + 7'd1;
    end
  end

endmodule
