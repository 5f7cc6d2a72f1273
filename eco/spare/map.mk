# spare map of the final layout (a hand-off view) and its checks
SPARE_DEF = $(SPARE_BUILD)/eco/6_final.def
SPARE_MAP = $(SPARE_BUILD)/views/spare_map.csv
SPARE_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# release 1.3's ECO'd leakage at full precision from its sign-off, the base of this level's leakage goal
SPARE_BASE_LEAKAGE_MW = 0.8475131544110317
SPARE_MAP_ARGS = --plan $(SPARE_PLAN) --lef $(SPARE_LEFS) --base-leakage-mw $(SPARE_BASE_LEAKAGE_MW)

.PHONY: spare-map spare-map-negative
spare-map: $(SPARE_BUILD)/eco/mfp.gds $(SPARE_PLAN)
	python3 scripts/spare_map.py --def $(SPARE_DEF) --out $(SPARE_MAP) $(SPARE_MAP_ARGS) \
	  --signoff-config signoff/mfp_spare_eco.toml

# each case must fail for its reason: a cluster removed, a NAND2 input moved to the high tie net
SPARE_MAP_CASES = spare_map_missing_cluster:cluster.2_3.is.missing \
	spare_map_wrong_tie:spare_2_3_NAND2xp5_0.input.A.is.tied.at.1
spare-map-negative: $(SPARE_BUILD)/eco/mfp.gds $(SPARE_PLAN)
	@mkdir -p $(SPARE_BUILD)/check
	@for case in $(SPARE_MAP_CASES); do \
	  name=$${case%%:*}; reason=$${case#*:}; def=$(SPARE_BUILD)/check/$$name.def; \
	  sed -f tests/cases/$$name.sed $(SPARE_DEF) > $$def; \
	  if cmp -s $$def $(SPARE_DEF); then echo "$$name: the edit changed nothing"; exit 1; fi; \
	  if python3 scripts/spare_map.py --def $$def $(SPARE_MAP_ARGS) > $(SPARE_BUILD)/check/$$name.log 2>&1; then \
	    echo "$$name: the spare map passed a bad layout"; exit 1; fi; \
	  if ! grep -m 2 "^FAULT $$reason" $(SPARE_BUILD)/check/$$name.log; then \
	    echo "$$name: the spare map failed without its reason"; cat $(SPARE_BUILD)/check/$$name.log; exit 1; fi; \
	  echo "$$name: failed as expected"; \
	done
