(* blackbox *)
module ICGx2_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
endmodule
