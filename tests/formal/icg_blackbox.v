// ============================================================================
// icg_blackbox.v   Kit clock-gate cell as an empty box
// ============================================================================

(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
