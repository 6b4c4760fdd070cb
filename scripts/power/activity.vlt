`verilator_config

tracing_off -scope "kladno_tb.*"
tracing_on -scope "kladno_tb.dut"
tracing_off -file "*/model/*"
tracing_off -file "*/sg13g2_sram/*"
tracing_off -file "*/sg13g2_io/*"
tracing_off -file "*/sram_monitor.sv"
tracing_off -file "*/scripts/sim/*"
