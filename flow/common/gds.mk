# GDS streaming by KLayout from a level's final DEF, with the flow's own technology template and merge script

ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
CELL_GDS = $(ASAP7_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
SRAM_LEFS = $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeram7_64x256.lef
BANK_GDS_LEFS = $(CELL_LEFS) $(SRAM_LEFS)
BANK_GDS_FILES = $(CELL_GDS)

# stream_gds design, build folder, LEFs, GDS files, stage. The technology file lists the LEFs by absolute path,
# so the DEF can be read from the build folder.
define stream_gds
	@echo "klayout def2stream $(1)"
	@$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --lef-files $(3) --reference-dir $(abspath $(2)) > $(2)/logs/8_gds.log 2>&1
	@GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(1) -rd in_def=$(2)/$(5).def \
	  -rd in_files="$(4)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(2)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(2)/logs/8_gds.log 2>&1 || (tail -20 $(2)/logs/8_gds.log; rm -f $@; exit 1)
	@grep -q "No orphan cells" $(2)/logs/8_gds.log || (tail -20 $(2)/logs/8_gds.log; rm -f $@; exit 1)
endef
GDS_ALLOW_EMPTY = fakeram.*
