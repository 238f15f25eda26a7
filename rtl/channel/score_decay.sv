module score_decay (
  input  logic [11:0] stored,
  input  logic [2:0]  stamp,
  input  logic [2:0]  epoch,
  input  logic [3:0]  rate,
  input  logic [3:0]  dead_age,
  output logic [11:0] count
);

  logic [2:0] age;
  logic [3:0] shift;

  // ages stay at 7 or below, and below the dead age rate * age is under 12
  assign age = epoch - stamp;
  assign shift = rate * {1'b0, age};
  assign count = ({1'b0, age} >= dead_age) ? 12'd0 : stored >> shift;

endmodule
