# chain 0's output gate takes test_mode through one inverter, so it holds the output low in test mode
/ scan_out_gate_0 (/i\ wire scan_test_mode_inverted;\n INVx1_ASAP7_75t_R scan_test_mode_inverter (.A(test_mode), .Y(scan_test_mode_inverted));
/ scan_out_gate_0 (/,/;/s/(test_mode)/(scan_test_mode_inverted)/
