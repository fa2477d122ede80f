// Widest build of the block

  defparam dut.NUM_TCONT = 32;
