
  // Power-up contents, added by flow/common/power_idle.mk to its copy of the
  // SRAM model for the top's idle testbench
  // A macro powers up with arbitrary but definite words, and on silicon every
  // register holds definite data too. In simulation the registers are X until
  // the scan fill reaches them, so the fill's first writes store X, and its
  // reads of such words leave X on the outputs, which a capture register that
  // the fill leaves enabled loads at the first functional edge. So every word
  // starts random, and when the testbench leaves test mode, every word and
  // output that is still X gets a random value as well. The seed is fixed and
  // the same in all six macros.
  integer power_up_seed = 23;

  initial begin : power_up_contents
    for (int word = 0; word < 512; word++) begin
      memory[word] = $random(power_up_seed);
    end
  end

  always @(negedge idle_quokka_eoc_tb.test_mode) begin : power_up_scrub
    for (int word = 0; word < 512; word++) begin
      if ((^memory[word]) === 1'bx) begin
        memory[word] = $random(power_up_seed);
      end
    end
    if ((^dout0) === 1'bx) begin
      dout0 = $random(power_up_seed);
    end
    if ((^dout1) === 1'bx) begin
      dout1 = $random(power_up_seed);
    end
  end
