module request_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        write_valid,
  input  logic [49:0] write_data,
  output logic        req_valid,
  output logic [49:0] req_data,
  input  logic        req_ready,
  output logic        credit_return
);

  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic        pop;
  logic [49:0] entry [8];

  // the steering's credits keep writes to free entries
  assign pop = req_valid & req_ready;
  assign credit_return = pop;
  assign count_next = count + 4'(write_valid) - 4'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      req_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(write_valid);
      read_pointer <= read_pointer + 3'(pop);
      count <= count_next;
      req_valid <= count_next != 4'd0;
    end
  end

  for (genvar e = 0; e < 8; e++) begin : gen_entry
    logic        entry_clk;
    logic [49:0] entry_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_valid & (write_pointer == 3'(e))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_data;
    end

    assign entry[e] = entry_q;
  end

  assign req_data = entry[read_pointer];

endmodule
