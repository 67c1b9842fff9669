# ==========================================================================
# gds.mk  DEF to GDS merge with KLayout
# ==========================================================================

KIT_DIR       = $(FLOW_HOME)/platforms/asap7
KIT_TECH_LEF  = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS = $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_CELL_GDS  = $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call gds_merge,DESIGN,DEF,OUT,EXTRA_LEFS,EXTRA_GDS)
# The technology file names every LEF by its absolute path, because
# relative ones count from the DEF's folder and the vias are lost with only
# a warning. The fakeram macros have no layout, so their cells stay empty.
gds_merge = mkdir -p $(dir $(3))logs && \
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(KIT_DIR)/KLayout/asap7.lyt --output $(3).lyt \
		--lef-files $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(4) \
		--reference-dir $(dir $(2)) > $(dir $(3))logs/gds.log 2>&1 && \
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$(2) \
		-rd in_files="$(KIT_CELL_GDS) $(5)" -rd seal_file="" -rd out_file=$(3) \
		-rd tech_file=$(3).lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py >> $(dir $(3))logs/gds.log 2>&1 || \
		{ tail -30 $(dir $(3))logs/gds.log; exit 1; }
