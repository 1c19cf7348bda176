# ----------------------------------------------------------------------
# oduxc_port.mk                 Partition of the counter ECO revision
# ----------------------------------------------------------------------
include $(PROJECT_DIR)/flow/oduxc_port/reduced.mk

export WORK_HOME            = $(PROJECT_DIR)/build/oduxc_port_eco
