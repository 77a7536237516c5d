# Flutemouth-RPR hand-off views

VIEW_OUT ?= $(FLOW_OUT)/views
VIEW_INPUT ?= 6_final.odb
VIEW_THREADS = 4
VIEW_FILES ?= rpr.lef rpr_ss.lib rpr_ff.lib rpr.v rpr_pg.v rpr.spef rpr_func.sdc rpr.gds

VIEW_RUN = FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(FLOW_OUT) VIEW_OUT=$(VIEW_OUT) \
  VIEW_INPUT=$(VIEW_INPUT) NUM_CORES=$(VIEW_THREADS) \
  /usr/bin/time -f '%C: %e s elapsed, %M kB peak' \
  openroad -exit -no_init -no_splash -threads $(VIEW_THREADS)

.PHONY: views views-check

views: $(VIEW_OUT)/rpr_ss.lib $(VIEW_OUT)/rpr_ff.lib $(VIEW_OUT)/rpr.gds
	@$(MAKE) --no-print-directory views-check

# The slow session also writes the LEF, the netlists, the SDC and the SPEF.
$(VIEW_OUT)/rpr_ss.lib: $(FLOW_OUT)/$(VIEW_INPUT) flow/views.tcl constraints/rpr_func.sdc
	mkdir -p $(VIEW_OUT)/logs
	VIEW_CORNER=ss $(VIEW_RUN) -log $(VIEW_OUT)/logs/views_ss.log flow/views.tcl

# Run the fast session after the slow one, so that the two never share the
# machine.
$(VIEW_OUT)/rpr_ff.lib: $(VIEW_OUT)/rpr_ss.lib
	VIEW_CORNER=ff $(VIEW_RUN) -log $(VIEW_OUT)/logs/views_ff.log flow/views.tcl

$(VIEW_OUT)/rpr.gds: $(FLOW_OUT)/6_final.gds
	mkdir -p $(VIEW_OUT)
	cp $< $@

# check the views
views-check:
	@failed=0; \
	for file in $(VIEW_FILES); do \
	  if [ -s $(VIEW_OUT)/$$file ]; then echo "views: $$file present"; \
	  else echo "views: $$file missing or empty"; failed=$$((failed + 1)); fi; \
	done; \
	for corner in ss ff; do \
	  for item in "cell rpr" "pin clk" "pin pclk"; do \
	    set -- $$item; \
	    if grep -Eq "$$1 *\( *\"?$$2\"? *\)" $(VIEW_OUT)/rpr_$$corner.lib 2>/dev/null; \
	    then echo "views: rpr_$$corner.lib has $$item"; \
	    else echo "views: rpr_$$corner.lib lacks $$item"; failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	echo "views: $$failed failed"; \
	test $$failed -eq 0
