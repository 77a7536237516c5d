# Flutemouth-RPR hand-off views

VIEW_OUT ?= $(FLOW_OUT)/views
VIEW_INPUT ?= 6_final.odb
VIEW_GDS ?= $(FLOW_OUT)/$(VIEW_INPUT:.odb=.gds)
VIEW_THREADS = 4

VIEW_RUN = FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(FLOW_OUT) VIEW_OUT=$(VIEW_OUT) \
  VIEW_INPUT=$(VIEW_INPUT) NUM_CORES=$(VIEW_THREADS) \
  /usr/bin/time -f '%C: %e s elapsed, %M kB peak' \
  openroad -exit -no_init -no_splash -threads $(VIEW_THREADS)

.PHONY: views views-check

views: $(VIEW_OUT)/rpr_manifest.tsv
	@$(MAKE) --no-print-directory views-check

# The slow session also writes the LEF, the netlists and the pin map.
$(VIEW_OUT)/rpr_ss.lib: $(FLOW_OUT)/$(VIEW_INPUT) flow/views.tcl flow/views_names.tcl flow/pin_map.tcl \
                        constraints/rpr_func.sdc
	mkdir -p $(VIEW_OUT)/logs
	VIEW_CORNER=ss $(VIEW_RUN) -log $(VIEW_OUT)/logs/views_ss.log flow/views.tcl

# Run the fast session after the slow one, so that the two never share the
# machine.
$(VIEW_OUT)/rpr_ff.lib: $(VIEW_OUT)/rpr_ss.lib
	VIEW_CORNER=ff $(VIEW_RUN) -log $(VIEW_OUT)/logs/views_ff.log flow/views.tcl

# Write each mode's constraints at SS in a session of its own, after the
# corner sessions.
$(VIEW_OUT)/rpr_func.sdc: $(VIEW_OUT)/rpr_ff.lib constraints/rpr_func.sdc
	VIEW_CORNER=ss VIEW_MODE=func $(VIEW_RUN) -log $(VIEW_OUT)/logs/views_func.log flow/views.tcl

$(VIEW_OUT)/rpr_shift.sdc: $(VIEW_OUT)/rpr_func.sdc constraints/rpr_shift.sdc
	VIEW_CORNER=ss VIEW_MODE=shift $(VIEW_RUN) -log $(VIEW_OUT)/logs/views_shift.log flow/views.tcl

$(VIEW_OUT)/rpr.gds: $(VIEW_GDS)
	mkdir -p $(VIEW_OUT)/logs
	cp $< $@
	printf 'rpr.gds\tcopied from %s, %s\n' '$<' "$$(date -u '+%Y-%m-%d %H:%M:%S UTC')" \
	  > $(VIEW_OUT)/logs/gds.made

$(VIEW_OUT)/rpr_manifest.tsv: $(VIEW_OUT)/rpr_ss.lib $(VIEW_OUT)/rpr_ff.lib $(VIEW_OUT)/rpr_func.sdc $(VIEW_OUT)/rpr_shift.sdc \
                              $(VIEW_OUT)/rpr.gds flow/views_manifest.py
	python3 flow/views_manifest.py --views $(VIEW_OUT) --database $(FLOW_OUT)/$(VIEW_INPUT) --out $@

VIEW_CHECK_RUN = FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(FLOW_OUT) VIEW_OUT=$(VIEW_OUT) VIEW_INPUT=$(VIEW_INPUT) \
  /usr/bin/time -f '%C: %e s elapsed, %M kB peak' \
  openroad -exit -no_init -no_splash -threads 1

# Check the views, read the constraints on the netlist alone, time each
# mode on the database with its own constraints and then with the written
# file, and read the SPEF back on the database.
views-check:
	VIEW_OUT=$(VIEW_OUT) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -no_splash -threads 1 flow/views_check.tcl
	failed=0; for mode in func shift; do \
	  VIEW_OUT=$(VIEW_OUT) VIEW_MODE=$$mode FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -exit -threads 1 \
	    flow/views_sdc_check.tcl || failed=1; \
	  for constraints in original written; do \
	    VIEW_MODE=$$mode VIEW_SDC=$$constraints $(VIEW_CHECK_RUN) flow/views_sdc_compare.tcl || failed=1; \
	  done; \
	done; test $$failed -eq 0
	$(VIEW_CHECK_RUN) flow/views_spef_check.tcl
