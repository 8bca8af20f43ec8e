# SIC loader and MER unit benches

UNIT_LOADER_BUILD := build/unit_fft
UNIT_LOADER_SOURCES := rtl/cdr_sic_loader.v rtl/cdr_mer.v tests/unit/fft/bank_model.sv tests/unit/loader/tb_loader.sv
UNIT_LOADER_MER_SOURCES := rtl/cdr_mer.v tests/unit/loader/tb_mer.sv
UNIT_LOADER_VERILATOR := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4

.PHONY: unit-loader
unit-loader:
	@echo "unit-loader: generating vectors from the models"
	@mkdir -p $(UNIT_LOADER_BUILD)
	python3 tests/unit/loader/make_vectors.py $(UNIT_LOADER_BUILD)/loader_vectors
	python3 tests/unit/loader/make_mer_vectors.py $(UNIT_LOADER_BUILD)/mer_vectors
	@echo "unit-loader: decoding the loader model's LLRs with the LDPC model"
	python3 tests/unit/loader/decode_check.py
	@echo "unit-loader: building the testbenches"
	$(UNIT_LOADER_VERILATOR) --top-module tb_loader -Mdir $(UNIT_LOADER_BUILD)/obj_loader -o tb_loader $(UNIT_LOADER_SOURCES) > $(UNIT_LOADER_BUILD)/verilator_loader.log 2>&1 || (tail -n 30 $(UNIT_LOADER_BUILD)/verilator_loader.log; exit 1)
	$(UNIT_LOADER_VERILATOR) --top-module tb_mer -Mdir $(UNIT_LOADER_BUILD)/obj_mer -o tb_mer $(UNIT_LOADER_MER_SOURCES) > $(UNIT_LOADER_BUILD)/verilator_mer.log 2>&1 || (tail -n 30 $(UNIT_LOADER_BUILD)/verilator_mer.log; exit 1)
	@echo "unit-loader: running the loader bench"
	$(UNIT_LOADER_BUILD)/obj_loader/tb_loader +vectors=$(UNIT_LOADER_BUILD)/loader_vectors
	@echo "unit-loader: running the MER bench"
	$(UNIT_LOADER_BUILD)/obj_mer/tb_mer +vectors=$(UNIT_LOADER_BUILD)/mer_vectors
	@echo "unit-loader: running both benches with one expected value corrupted, which must fail"
	@if $(UNIT_LOADER_BUILD)/obj_loader/tb_loader +vectors=$(UNIT_LOADER_BUILD)/loader_vectors +corrupt > $(UNIT_LOADER_BUILD)/corrupt_loader.log 2>&1; then \
	  echo "unit-loader: FAIL, the loader bench passed a corrupted LLR word"; exit 1; \
	else \
	  echo "unit-loader: corrupted loader run failed as it must: $$(grep -E '^[0-9]+ passed' $(UNIT_LOADER_BUILD)/corrupt_loader.log)"; \
	fi
	@if $(UNIT_LOADER_BUILD)/obj_mer/tb_mer +vectors=$(UNIT_LOADER_BUILD)/mer_vectors +corrupt > $(UNIT_LOADER_BUILD)/corrupt_mer.log 2>&1; then \
	  echo "unit-loader: FAIL, the MER bench passed a corrupted MER"; exit 1; \
	else \
	  echo "unit-loader: corrupted MER run failed as it must: $$(grep -E '^[0-9]+ passed' $(UNIT_LOADER_BUILD)/corrupt_mer.log)"; \
	fi
