# ----------------------------------------------------------------------
# oduxc.mk                      Top of the counter ECO revision
# ----------------------------------------------------------------------
include $(PROJECT_DIR)/flow/oduxc/reduced.mk

export WORK_HOME            = $(PROJECT_DIR)/build/oduxc_eco

# The ECO's partitions. Their abstract is the reduced revision's, line
# for line, and their timing views and layout are the ECO's own.
export PORT_VIEWS           = $(PROJECT_DIR)/build/oduxc_port_eco/views
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PORT_VIEWS)/oduxc_port.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PORT_VIEWS)/oduxc_port_slow.lib
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PORT_VIEWS)/oduxc_port_slow.lib
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PORT_VIEWS)/oduxc_port_fast.lib
export ADDITIONAL_GDS       = $(PROJECT_DIR)/build/oduxc_port_eco/results/asap7/oduxc_port/base/6_final.gds
