# Arithmetic vectors and the reference model check, run from the repository root

# Keep the including makefile's default goal
tests_default_goal := $(.DEFAULT_GOAL)

PYTHON ?= python3
VERILATOR ?= verilator
MODEL_PACKAGE ?= tb/acc_ref_pkg.sv

vectors_build := build/vectors
vector_files := $(addprefix tests/cases/,fp32_add.hex requant_int.hex requant_fp.hex)
model_check := $(vectors_build)/obj/Vmodel_check_tb

.PHONY: vectors model-check model-check-bad

vectors:
	$(PYTHON) tests/gen_vectors.py --out tests/cases

$(model_check): $(MODEL_PACKAGE) tests/model_check_tb.sv
	mkdir -p $(vectors_build)/obj
	$(VERILATOR) --binary -j 4 -Wno-fatal --top-module model_check_tb -Mdir $(vectors_build)/obj $^

model-check: $(model_check) $(vector_files)
	$(model_check) +cases=tests/cases

# Flip one bit of the first expected sum and require the check to report exactly that mismatch
model-check-bad: $(model_check) $(vector_files)
	rm -rf $(vectors_build)/bad
	mkdir -p $(vectors_build)/bad
	cp $(vector_files) $(vectors_build)/bad/
	awk 'BEGIN { from = "0123456789abcdef"; to = "1032547698badcef" } \
	     !done && /^[0-9a-f]/ { last = substr($$0, length($$0), 1); \
	       $$0 = substr($$0, 1, length($$0) - 1) substr(to, index(from, last), 1); done = 1 } 1' \
	    tests/cases/fp32_add.hex > $(vectors_build)/bad/fp32_add.hex
	! cmp -s tests/cases/fp32_add.hex $(vectors_build)/bad/fp32_add.hex
	if $(model_check) +cases=$(vectors_build)/bad > $(vectors_build)/bad/run.log 2>&1; then \
	  cat $(vectors_build)/bad/run.log; echo "model-check-bad: the check passed a wrong expected value"; exit 1; fi
	grep -q 'model check: [0-9]* vectors, 1 mismatches, 0 file errors' $(vectors_build)/bad/run.log || \
	  { cat $(vectors_build)/bad/run.log; echo "model-check-bad: the check failed for another reason"; exit 1; }
	grep 'expected' $(vectors_build)/bad/run.log
	@echo "model-check-bad: the wrong value was caught"

.DEFAULT_GOAL := $(tests_default_goal)
