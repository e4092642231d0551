# layout pictures of each level, for runs/: placed by default, routed with
# PICTURE_STAGE=6_final
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	$(CURDIR)/views/droop_sensor.lef $(wildcard $(CURDIR)/build/flow/*/views/*.lef)

PICTURE_STAGE ?= 3_place
picture_name = $(if $(filter 3_place,$(PICTURE_STAGE)),placed,routed)

.PHONY: pictures

pictures:
	for level in iotlb_bank prefetch_tracker caladesi_iopt; do \
	  echo "read_db $(FLOW_BUILD)/$$level/results/asap7/$$level/base/$(PICTURE_STAGE).odb; write_def build/$$level.$(PICTURE_STAGE).def" > build/$$level.def.tcl; \
	  openroad -exit -no_splash build/$$level.def.tcl > /dev/null || exit 1; \
	  $(PYTHON_EXE) flow/scripts/layout_picture.py build/$$level.$(PICTURE_STAGE).def runs/$$level.$(picture_name).png $(PICTURE_LEFS) || exit 1; \
	done
