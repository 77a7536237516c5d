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

# The slow session also writes the LEF, the netlists, the constraints and
# the pin map.
$(VIEW_OUT)/rpr_ss.lib: $(FLOW_OUT)/$(VIEW_INPUT) flow/views.tcl flow/views_names.tcl flow/pin_map.tcl \
                        constraints/rpr_func.sdc constraints/rpr_shift.sdc
	mkdir -p $(VIEW_OUT)/logs
	VIEW_CORNER=ss $(VIEW_RUN) -log $(VIEW_OUT)/logs/views_ss.log flow/views.tcl

# Run the fast session after the slow one, so that the two never share the
# machine.
$(VIEW_OUT)/rpr_ff.lib: $(VIEW_OUT)/rpr_ss.lib
	VIEW_CORNER=ff $(VIEW_RUN) -log $(VIEW_OUT)/logs/views_ff.log flow/views.tcl

$(VIEW_OUT)/rpr.gds: $(VIEW_GDS)
	mkdir -p $(VIEW_OUT)/logs
	cp $< $@
	printf 'rpr.gds\tcopied from %s, %s\n' '$<' "$$(date -u '+%Y-%m-%d %H:%M:%S UTC')" \
	  > $(VIEW_OUT)/logs/gds.made

$(VIEW_OUT)/rpr_manifest.tsv: $(VIEW_OUT)/rpr_ss.lib $(VIEW_OUT)/rpr_ff.lib $(VIEW_OUT)/rpr.gds flow/views_manifest.py
	python3 flow/views_manifest.py --views $(VIEW_OUT) --database $(FLOW_OUT)/$(VIEW_INPUT) --out $@

# check the views and read the SPEF back on the database
views-check:
	VIEW_OUT=$(VIEW_OUT) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -no_splash -threads 1 flow/views_check.tcl
	FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(FLOW_OUT) VIEW_OUT=$(VIEW_OUT) VIEW_INPUT=$(VIEW_INPUT) \
	  /usr/bin/time -f '%C: %e s elapsed, %M kB peak' \
	  openroad -exit -no_init -no_splash -threads 1 flow/views_spef_check.tcl
