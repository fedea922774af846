// Barometer trial top

module trial_top ();

  barometer u_barometer ();

endmodule
