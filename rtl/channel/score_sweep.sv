module score_sweep (
  input  logic            clk,
  input  logic            rst,
  input  logic            epoch_step,
  input  logic            epoch_wrap,
  input  logic            rate_start,
  input  logic            rate_pass,
  input  logic            epoch_waiting,
  input  logic [7:0]      granted,
  output logic [7:0]      request,
  output logic [7:0]      overdue,
  output logic [7:0][6:0] word,
  output logic            done
);

  logic [7:0] active;
  logic [7:0] late;
  logic [7:0] finish;
  logic [1:0] pass_age;
  logic       half_gone;

  // epochs since the last periodic pass began
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_age <= 2'd0;
    end else if (epoch_wrap) begin
      pass_age <= 2'd0;
    end else if (epoch_step && pass_age != 2'd3) begin
      pass_age <= pass_age + 2'd1;
    end
  end

  assign half_gone = epoch_step & (pass_age == 2'd1);

  // word pointer and pass state of each macro
  for (genvar m = 0; m < 8; m++) begin : g_macro
    assign finish[m] = granted[m] & (word[m] == 7'd127);

    always_ff @(posedge clk) begin
      if (rst) begin
        active[m] <= 1'b0;
        late[m] <= 1'b0;
        word[m] <= 7'd0;
      end else if (rate_start) begin
        active[m] <= 1'b1;
        late[m] <= 1'b0;
        word[m] <= 7'd0;
      end else begin
        if (granted[m]) begin
          word[m] <= word[m] + 7'd1;
        end
        if (finish[m]) begin
          active[m] <= epoch_wrap;
          late[m] <= 1'b0;
        end else if (epoch_wrap) begin
          active[m] <= 1'b1;
          late[m] <= late[m] | active[m];
        end else if (half_gone) begin
          late[m] <= late[m] | active[m];
        end
      end
    end
  end

  // a rate pass turns urgent once an epoch change is held back by it
  assign request = active;
  assign overdue = active & (late | {8{rate_pass & epoch_waiting}});
  assign done = (active == 8'd0);

endmodule
