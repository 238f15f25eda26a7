module score_tables (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              rate_load,
  input  logic [3:0]        rate,
  input  logic [11:0]       threshold,
  input  logic [2:0]        epoch,
  input  logic              epoch_step,
  input  logic              build_start,
  output logic              building,
  output logic [7:0][3:0]   shift_by_stamp,
  output logic [7:0][12:0]  limit_by_stamp
);

  logic [3:0]       rate_used;
  logic [3:0]       rate_next;
  logic [2:0]       epoch_next;
  logic [7:0][3:0]  shift_next;
  logic [7:0][3:0]  shift_reset;
  logic             shift_enable;
  logic             shift_clk;
  logic [2:0]       build_count;
  logic [2:0]       build_stamp;
  logic [23:0]      build_product;
  logic [12:0]      build_value;
  logic [12:0]      limit_head;
  logic             limit_enable;
  logic             limit_clk;

  // decay rate in force
  always_ff @(posedge clk) begin
    if (rst) begin
      rate_used <= 4'd1;
    end else if (rate_load) begin
      rate_used <= rate;
    end
  end

  // shift of each stamp at the epoch, min(rate * age, 12)
  // the sweep keeps every age at 7 or below, so three stamp bits select the entry
  assign rate_next = rate_load ? rate : rate_used;
  assign epoch_next = epoch + 3'(epoch_step);

  always_comb begin
    for (int stamp = 0; stamp < 8; stamp++) begin
      logic [2:0] age;
      logic [2:0] reset_age;
      logic [6:0] product;
      age = epoch_next - 3'(stamp);
      product = 7'(rate_next) * 7'(age);
      shift_next[stamp] = (product > 7'd12) ? 4'd12 : product[3:0];
      reset_age = 3'd0 - 3'(stamp);
      shift_reset[stamp] = {1'b0, reset_age};
    end
  end

  assign shift_enable = rst | rate_load | epoch_step;

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (rst) begin
      shift_by_stamp <= shift_reset;
    end else begin
      shift_by_stamp <= shift_next;
    end
  end

  // limit table rebuild, one stamp a cycle from 7 down to 0
  always_ff @(posedge clk) begin
    if (rst) begin
      building <= 1'b1;
      build_count <= 3'd0;
    end else if (build_start) begin
      building <= 1'b1;
      build_count <= 3'd0;
    end else if (building) begin
      building <= (build_count != 3'd7);
      build_count <= build_count + 3'd1;
    end
  end

  assign build_stamp = ~build_count;
  assign build_product = {12'd0, threshold} << shift_by_stamp[build_stamp];
  assign build_value = (build_product[23:12] != 12'd0) ? 13'h1000 : {1'b0, build_product[11:0]};

  // a push during the rebuild and an epoch step both move every limit up one stamp
  assign limit_head = building ? build_value : limit_by_stamp[7];
  assign limit_enable = building | epoch_step;

  clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (limit_enable),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    limit_by_stamp <= {limit_by_stamp[6:0], limit_head};
  end

endmodule
