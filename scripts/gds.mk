# Tapeout GDS and TopMetal2 spacing

GDS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
GDS_BUILD ?= $(GDS_ROOT)/build/gds
IN_GDS ?= build/flow/results/ihp-sg13g2/scampi/$(or $(FLOW_VARIANT),base)/6_final.gds
OUT_GDS ?= build/flow/results/ihp-sg13g2/scampi/$(or $(FLOW_VARIANT),base)/scampi_chip.gds
TM2_GDS ?= $(OUT_GDS)
GDS_PYTHON = $(or $(PYTHON_EXE),python3)

# The seal ring is the kit's own PCell, which KLayout loads only with the
# kit's technology and macro path.
GDS_KLAYOUT = KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 \
	klayout -n sg13g2 -zz

.PHONY: gds-final check-tm2 check-tm2-fault

gds-final:
	@mkdir -p $(GDS_BUILD) $(dir $(OUT_GDS))
	@test -f $(IN_GDS) || { echo "gds-final: no routed GDS $(IN_GDS)"; exit 1; }
	rm -f $(OUT_GDS)
	$(GDS_KLAYOUT) -r $(GDS_ROOT)/flow/finish_gds.py \
	  -rd in_gds=$(abspath $(IN_GDS)) -rd out_gds=$(abspath $(OUT_GDS)) 2>&1 | tee $(GDS_BUILD)/finish_gds.log
	@grep -q "^finish_gds: .* wrote " $(GDS_BUILD)/finish_gds.log || { echo "gds-final: no GDS written"; exit 1; }

check-tm2:
	@test -f $(TM2_GDS) || { echo "check-tm2: no GDS $(TM2_GDS)"; exit 1; }
	$(GDS_PYTHON) $(GDS_ROOT)/scripts/check_tm2_spacing.py $(TM2_GDS)

# The check must pass the allowed lines and find each of the three faults.
check-tm2-fault:
	@mkdir -p $(GDS_BUILD)/tm2
	$(GDS_PYTHON) $(GDS_ROOT)/scripts/check_tm2_spacing.py --make good $(GDS_BUILD)/tm2/good.gds
	$(GDS_PYTHON) $(GDS_ROOT)/scripts/check_tm2_spacing.py $(GDS_BUILD)/tm2/good.gds
	$(GDS_PYTHON) $(GDS_ROOT)/scripts/check_tm2_spacing.py --make bad $(GDS_BUILD)/tm2/bad.gds
	@if $(GDS_PYTHON) $(GDS_ROOT)/scripts/check_tm2_spacing.py $(GDS_BUILD)/tm2/bad.gds > $(GDS_BUILD)/tm2/bad.log 2>&1; then \
	  cat $(GDS_BUILD)/tm2/bad.log; echo "check-tm2-fault: the check passed lines 4 um apart"; exit 1; \
	elif grep -q "^check_tm2_spacing: FAIL 3 violations" $(GDS_BUILD)/tm2/bad.log; then \
	  cat $(GDS_BUILD)/tm2/bad.log; echo "check-tm2-fault: the check failed on the three faults, as it must"; \
	else \
	  cat $(GDS_BUILD)/tm2/bad.log; echo "check-tm2-fault: the check failed, but not on the three faults"; exit 1; \
	fi
