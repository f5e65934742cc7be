// Tap and fill cells of the kit, which have no logic and no pins
module TAPCELL_ASAP7_75t_L;
endmodule

module TAPCELL_ASAP7_75t_SL;
endmodule

module FILLER_ASAP7_75t_L;
endmodule

module FILLER_ASAP7_75t_SL;
endmodule

module FILLERxp5_ASAP7_75t_L;
endmodule

module FILLERxp5_ASAP7_75t_SL;
endmodule
