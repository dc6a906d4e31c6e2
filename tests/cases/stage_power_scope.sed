s/^(INSTANCE dut$/(INSTANCE core/
