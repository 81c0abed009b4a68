# ECO 1 unit bench of the control registers

ECO1_UNIT := $(ECO1)/unit
ECO1_UNIT_MODELS := $(ECO1_SRC)/tb/models/ICGx1_ASAP7_75t_R.v $(ECO1_SRC)/tb/models/DFFASRHQNx1_ASAP7_75t_R.v
ECO1_UNIT_RTL := $(addprefix $(ECO1_SRC)/rtl/,lzd_pkg.sv lzd_clock_gate.sv lzd_reset_sync.sv lzd_pipe.sv lzd_csr.sv)

.PHONY: eco1-unit-csr

# Require the PASS line as well as the exit status, since a bench that stops early can exit 0.
eco1-unit-csr: $(ECO1_SRC)/sources.sha256
	@echo "eco1-unit: csr"
	@mkdir -p $(ECO1_UNIT)
	@$(SIMULATE) $(ECO1_UNIT_MODELS) $(ECO1_UNIT_RTL) $(ECO1_DIR)/unit/tb_csr_eco1.sv --top tb_csr_eco1 --seed 1 \
	  > $(ECO1_UNIT)/csr.log 2>&1; status=$$?; \
	  grep -E "^ |^(PASS|FAIL)|^ERROR" $(ECO1_UNIT)/csr.log; \
	  test $$status -eq 0 && grep -q "^PASS" $(ECO1_UNIT)/csr.log
