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
  output logic [3:0]        rate_used,
  output logic [3:0]        dead_age,
  output logic [7:0][12:0]  limit_by_stamp
);

  logic [3:0]       dead_next;
  logic [2:0]       build_count;
  logic [2:0]       build_age;
  logic [3:0]       build_shift;
  logic [23:0]      build_product;
  logic [12:0]      build_value;
  logic [12:0]      limit_head;
  logic             limit_enable;
  logic             limit_clk;

  // decay rate and the first age at which rate * age reaches 12
  always_comb begin
    case (rate)
      4'd1:    dead_next = 4'd12;
      4'd2:    dead_next = 4'd6;
      4'd3:    dead_next = 4'd4;
      4'd4:    dead_next = 4'd3;
      4'd5:    dead_next = 4'd3;
      4'd6:    dead_next = 4'd2;
      4'd7:    dead_next = 4'd2;
      4'd8:    dead_next = 4'd2;
      4'd9:    dead_next = 4'd2;
      4'd10:   dead_next = 4'd2;
      4'd11:   dead_next = 4'd2;
      default: dead_next = 4'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rate_used <= 4'd1;
      dead_age <= 4'd12;
    end else if (rate_load) begin
      rate_used <= rate;
      dead_age <= dead_next;
    end
  end

  // limit table rebuild, one age a cycle
  // the sweep keeps every age at 7 or below, so the table holds eight stamps
  always_ff @(posedge clk) begin
    if (rst) begin
      building <= 1'b1;
      build_count <= 3'd0;
      build_age <= 3'd1;
    end else if (build_start) begin
      building <= 1'b1;
      build_count <= 3'd0;
      build_age <= epoch + 3'd1;
    end else if (building) begin
      building <= (build_count != 3'd7);
      build_count <= build_count + 3'd1;
      build_age <= build_age + 3'd1;
    end
  end

  assign build_shift = rate_used * {1'b0, build_age};
  assign build_product = {12'd0, threshold} << build_shift;
  assign build_value = ({1'b0, build_age} >= dead_age || build_product[23:12] != 12'd0) ? 13'h1000 : {1'b0, build_product[11:0]};

  // a push during the rebuild and an epoch step both rotate the table by one stamp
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
