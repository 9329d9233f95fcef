`verilator_config
lint_off -file "/opt/pdk/*"
lint_off -rule DECLFILENAME
