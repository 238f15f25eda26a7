module pause_control
  import ddr5_timing_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       cmd_pause,
  output logic       cmd_paused,
  input  logic       started,
  input  logic [1:0] precharge_all_ok,
  output logic       pick_enable,
  output logic       precharge,
  output logic       precharge_sub
);

  typedef enum logic [2:0] {
    RUN,
    DRAIN,
    SECOND,
    RECOVER,
    PAUSED
  } pause_state_t;

  pause_state_t state;
  logic         pause_q;
  logic         keep;
  logic [3:0]   wait_count;

  // boundary register, outside the reset so that an acknowledged pause can outlast a reset
  always_ff @(posedge clk) begin
    pause_q <= cmd_pause;
  end

  // The refresh logic may be running its own commands under an acknowledged pause, so a reset leaves
  // the pause, and cmd_paused, in place until cmd_pause falls.
  assign keep = (state == PAUSED) & pause_q;

  assign pick_enable = (state == RUN) & !pause_q;

  // Picks stop in the cycle pause_q rises, and DRAIN is entered one cycle later, so the tracker already
  // holds the last pick when the precharge-all is checked.
  always_ff @(posedge clk) begin
    if (reset && !keep) begin
      state <= RUN;
      precharge <= 1'b0;
      precharge_sub <= 1'b0;
      wait_count <= 4'd0;
      cmd_paused <= 1'b0;
    end else begin
      precharge <= 1'b0;
      precharge_sub <= 1'b0;
      wait_count <= wait_count + 4'd1;
      case (state)
        RUN: begin
          if (pause_q && started) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!pause_q) begin
            state <= RUN;
          end else if (precharge_all_ok == 2'b11) begin
            precharge <= 1'b1;
            state <= SECOND;
          end
        end
        SECOND: begin
          precharge <= 1'b1;
          precharge_sub <= 1'b1;
          wait_count <= 4'd0;
          state <= RECOVER;
        end
        RECOVER: begin
          if (wait_count == 4'(T_RP) && pause_q) begin
            cmd_paused <= 1'b1;
            state <= PAUSED;
          end else if (wait_count == 4'(T_RP)) begin
            state <= RUN;
          end
        end
        PAUSED: begin
          if (!pause_q) begin
            cmd_paused <= 1'b0;
            state <= RUN;
          end
        end
        default: begin
          state <= RUN;
        end
      endcase
    end
  end

endmodule
