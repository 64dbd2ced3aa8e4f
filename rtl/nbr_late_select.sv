// One of several next values, chosen by inputs that arrive late in the cycle
// Synthesis maps this module on its own, with no input delays known, so its inputs all see the same few gates.
(* keep_hierarchy *)
module nbr_late_select #(
  parameter int WIDTH = 1,
  parameter int SELECT_WIDTH = 1
) (
  input  logic [SELECT_WIDTH-1:0]                 select,
  input  logic [2**SELECT_WIDTH-1:0][WIDTH-1:0]   choices,
  output logic [WIDTH-1:0]                        chosen
);

  assign chosen = choices[select];

endmodule
