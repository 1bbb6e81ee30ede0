# SCAN SHIFT AND FOUR-STATE RESET SIMULATIONS
# Both run in Icarus from the project's root, with their output in build/sims/.
# SIM_STAGE picks the database that each level's netlist is written from.
SIM_STAGE ?= 4_place
SIM_LEVELS := mre_slice mre_lookup mre_top
SCAN_SOURCES := scripts/scan_shift.py tests/scan_shift_tb.sv
XRESET_SOURCES := scripts/reset_xcheck.sh tests/reset_xcheck_tb.sv designs/mre_top.json $(RTL_FILES)

.PHONY: check-scan check-scan-bad check-xreset check-xreset-bad $(foreach l,$(SIM_LEVELS),check-scan-$(l))

# SCAN SHIFT
# Every chain is traced in the level's netlist and held to the stitching
# plan, then shifted. The top is simulated flat with both partitions' netlists.
check-scan: $(foreach l,$(SIM_LEVELS),check-scan-$(l))

check-scan-mre_slice check-scan-mre_lookup: check-scan-%: build/%/$(SIM_STAGE).odb $(SCAN_SOURCES)
	$(PYTHON) scripts/scan_shift.py $* --odb build/$*/$(SIM_STAGE).odb --out build/sims/scan/$*

check-scan-mre_top: build/mre_top/$(SIM_STAGE).odb $(foreach p,$(PARTITIONS),build/$(p)/$(SIM_STAGE).odb) $(SCAN_SOURCES)
	$(PYTHON) scripts/scan_shift.py mre_top --odb build/mre_top/$(SIM_STAGE).odb \
	  $(foreach p,$(PARTITIONS),--partition-odb build/$(p)/$(SIM_STAGE).odb) --out build/sims/scan/mre_top

# Each bad slice netlist must fail for its own reason: a cut link stops the
# trace, and a scan enable tied low passes the trace but corrupts the shift.
check-scan-bad: build/mre_slice/$(SIM_STAGE).odb $(SCAN_SOURCES) tests/cases/scan_link_cut.sed tests/cases/scan_enable_tied.sed
	for case in "link_cut:reaches nothing, not exactly one scan input" "enable_tied:simulation failed"; do \
	  name=$${case%%:*}; \
	  if $(PYTHON) scripts/scan_shift.py mre_slice --odb build/mre_slice/$(SIM_STAGE).odb \
	    --edit tests/cases/scan_$$name.sed --out build/sims/scan-bad/$$name > build/sims/scan-bad-$$name.log 2>&1; then \
	    echo "scan_shift passed the $$name netlist"; exit 1; fi; \
	  grep "$${case#*:}" build/sims/scan-bad-$$name.log || { tail -n 20 build/sims/scan-bad-$$name.log; exit 1; }; \
	  echo "scan_shift refused the $$name netlist, as it must"; \
	done

# FOUR-STATE RESET
check-xreset: $(XRESET_SOURCES)
	bash scripts/reset_xcheck.sh build/sims/xreset/rtl

# The bad copy of the RTL must fail on desc_ready, which the lost reset makes unknown.
check-xreset-bad: $(XRESET_SOURCES) tests/cases/xreset_no_reserved_reset.sed
	mkdir -p build/sims
	if bash scripts/reset_xcheck.sh build/sims/xreset/bad tests/cases/xreset_no_reserved_reset.sed \
	  > build/sims/xreset-bad.log 2>&1; then \
	  echo "reset_xcheck passed the bad RTL"; exit 1; fi
	grep "unknown: desc_ready" build/sims/xreset-bad.log || { tail -n 20 build/sims/xreset-bad.log; exit 1; }
	@echo "reset_xcheck refused the bad RTL, as it must"
