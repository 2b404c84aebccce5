`verilator_config
lint_off -rule UNUSEDPARAM -file "*rtl/qrd_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/qrd_engine.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/qrd_*" -match "Bits of signal are not used*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/qrd_engine_product.sv" -match "*'extra'*"
