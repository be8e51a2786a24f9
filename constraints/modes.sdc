switch $mode {
  func {
    # functional mode: scan, test bypass and memory test are off
    set_case_analysis 0 [get_ports scan_en]
    # functional mode: reset synchronizers are in use
    set_case_analysis 0 [get_ports test_mode]
    # mbist_en is left free, because memory test is entered from functional mode with the clocks
    # running, and its one register in the sequencer takes it as a clk input
  }
  shift {
    # scan_en is left free, because the tester changes it between shift pulses. Both inputs of
    # every scan flop and the scan-enable network to every SCE pin are then timed at the shift clock.
    # scan shift: the tester drives the resets directly past the synchronizers
    set_case_analysis 1 [get_ports test_mode]
    # scan shift: memory test is off
    set_case_analysis 0 [get_ports mbist_en]
  }
  capture {
    # scan capture: flops take their functional inputs at speed
    set_case_analysis 0 [get_ports scan_en]
    # scan capture: the tester drives the resets directly past the synchronizers
    set_case_analysis 1 [get_ports test_mode]
    # scan capture: memory test is off
    set_case_analysis 0 [get_ports mbist_en]
  }
  mbist {
    # memory test: scan is off
    set_case_analysis 0 [get_ports scan_en]
    # memory test: reset synchronizers are in use
    set_case_analysis 0 [get_ports test_mode]
    # memory test: mbist_en is held for the whole run
    set_case_analysis 1 [get_ports mbist_en]
  }
}
