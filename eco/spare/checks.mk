# the project's checks take a spare flop as unscanned and constant by its spare_* name alone, so each must
# fail on a spare flop renamed to a register's name and on a spare flop whose clock is left open
.PHONY: spare-scan-negative spare-fourstate-negative spare-floorplan spare-floorplan-negative spare-measure-negative

SPARE_SCAN_CASES = spare_flop_renamed:on.no.chain,.cfg_extra_q_reg.among.them \
	spare_clock_open:spare.flop.spare_0_0_SDFHx1_0.has.CLK.unconnected
spare-scan-negative: $(ECO_BUILD)/mfp.gds
	@for case in $(SPARE_SCAN_CASES); do \
	  name=$${case%%:*}; reason=$${case#*:}; folder=$(SIM_BUILD)/negative/$$name; \
	  mkdir -p $$folder; \
	  sed -f tests/cases/$$name.sed $(ECO_NETLIST) > $$folder/mfp_spare.v; \
	  if cmp -s $$folder/mfp_spare.v $(ECO_NETLIST); then echo "$$name: the edit changed nothing"; exit 1; fi; \
	  if $(MAKE) --no-print-directory scan-shift NETLIST=$$folder/mfp_spare.v SIM_BUILD=$$folder > $$folder/make.log 2>&1; then \
	    echo "$$name: the scan shift check passed a broken netlist"; exit 1; fi; \
	  if ! grep -m 3 "FAULT.*$$reason" $$folder/make.log; then \
	    echo "$$name: the scan shift check failed without its reason"; tail -n 20 $$folder/make.log; exit 1; fi; \
	  echo "$$name: failed as expected"; \
	done

SPARE_FOURSTATE_CASES = spare_flop_renamed:flop.cfg_extra_q_reg.has.its.clock.on.spare_0_0_tielo \
	spare_clock_open:spare.flop.spare_0_0_SDFHx1_0.has.CLK.unconnected
spare-fourstate-negative: $(ECO_BUILD)/mfp.gds
	@for case in $(SPARE_FOURSTATE_CASES); do \
	  name=$${case%%:*}; reason=$${case#*:}; folder=$(SIM_BUILD)/fourstate_negative/$$name; \
	  mkdir -p $$folder; \
	  sed -f tests/cases/$$name.sed $(ECO_NETLIST) > $$folder/mfp_spare.v; \
	  if cmp -s $$folder/mfp_spare.v $(ECO_NETLIST); then echo "$$name: the edit changed nothing"; exit 1; fi; \
	  if $(MAKE) --no-print-directory fourstate-netlist NETLIST=$$folder/mfp_spare.v SIM_BUILD=$$folder > $$folder/make.log 2>&1; then \
	    echo "$$name: the four-state netlist run passed a broken netlist"; exit 1; fi; \
	  if ! grep -m 3 "FAULT.*$$reason" $$folder/make.log; then \
	    echo "$$name: the four-state netlist run failed without its reason"; tail -n 20 $$folder/make.log; exit 1; fi; \
	  echo "$$name: failed as expected"; \
	done

# the spare layout keeps release 1.0's floorplan, so the floorplan check holds it to that start
SPARE_FLOORPLAN = $(CURDIR)/build/flow/floorplan/mfp_floorplan.def
spare-floorplan: $(ECO_BUILD)/mfp.gds
	MFP_FLOORPLAN_DEF=$(SPARE_FLOORPLAN) MFP_PLACED_DEF=$(abspath $(ECO_BUILD))/6_final.def \
	$(FLOORPLAN_CHECK) RUN_LOG_NAME_STEM=check_floorplan_spare

SPARE_FLOORPLAN_CASES = spare_flop_renamed:the.chains.hold \
	spare_clock_open:spare.flop.spare_0_0_SDFHx1_0.has.CLK.unconnected
spare-floorplan-negative: spare-floorplan
	@mkdir -p $(ECO_BUILD)/check
	@for case in $(SPARE_FLOORPLAN_CASES); do \
	  name=$${case%%:*}; reason=$${case#*:}; edited=$(abspath $(ECO_BUILD))/check/$$name.def; \
	  sed -f tests/cases/$$name.sed $(ECO_BUILD)/6_final.def > $$edited; \
	  if cmp -s $(ECO_BUILD)/6_final.def $$edited; then echo "$$name: the edit changed nothing"; exit 1; fi; \
	  if MFP_FLOORPLAN_DEF=$(SPARE_FLOORPLAN) MFP_PLACED_DEF=$$edited \
	     $(FLOORPLAN_CHECK) RUN_LOG_NAME_STEM=check_floorplan_$$name > $(ECO_BUILD)/check/$$name.log 2>&1; then \
	    echo "$$name: the floorplan check passed a bad layout"; exit 1; fi; \
	  if ! grep -m 3 "FAULT.*$$reason" $(ECO_BUILD)/check/$$name.log; then \
	    echo "$$name: the floorplan check failed without its reason"; tail -n 20 $(ECO_BUILD)/check/$$name.log; exit 1; fi; \
	  echo "$$name: failed as expected"; \
	done

# each case must fail both the scan figures and the clock figures, whose reasons follow its name
SPARE_MEASURE_CASES = \
	spare_flop_renamed:scan_chains.fail.the.chains.hold:port_skew_vclk_slow.fail.*no.single.clock,.first.cfg_extra_q_reg/CLK \
	spare_clock_open:scan_chains.fail.*spare.flop.spare_0_0_SDFHx1_0.has.CLK.unconnected:port_skew_vclk_slow.fail.*no.single.clock,.first.spare_0_0_SDFHx1_0/CLK
spare-measure-negative: $(ECO_BUILD)/mfp.gds
	@mkdir -p $(ECO_BUILD)/check
	@for case in $(SPARE_MEASURE_CASES); do \
	  name=$${case%%:*}; reasons=$${case#*:}; out=$(abspath $(ECO_BUILD))/check/measure_$$name; \
	  sed -f tests/cases/$$name.sed $(ECO_BUILD)/6_final.def > $$out.def; \
	  if cmp -s $(ECO_BUILD)/6_final.def $$out.def; then echo "$$name: the edit changed nothing"; exit 1; fi; \
	  if $(MEASURE_ECO_ENV) MFP_MEASURE_OUT=$$out scripts/measure.sh final $$out.def > $$out.log 2>&1; then \
	    echo "$$name: the measurement passed a bad layout"; exit 1; fi; \
	  for reason in $${reasons%%:*} $${reasons#*:}; do \
	    if ! grep -m 1 "^TARGET $$reason" $$out.log; then \
	      echo "$$name: the measurement failed, but not on $$reason"; tail -n 20 $$out.log; exit 1; fi; \
	  done; \
	  echo "$$name: failed as expected"; \
	done
