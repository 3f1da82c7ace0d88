# Speed grade of the build: GRADE names constraints/grades/GRADE.tcl, which every SDC reads

export GRADE ?= 100mhz
GRADE_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
GRADE_FILE = $(GRADE_REPO)/constraints/grades/$(GRADE).tcl
GRADE_PERIOD_NS := $(shell awk '$$1 == "set" && $$2 == "period" { print $$3 }' $(GRADE_FILE))
ifeq ($(GRADE_PERIOD_NS),)
$(error $(GRADE_FILE) sets no period)
endif
GRADE_PERIOD_PS := $(shell awk 'BEGIN { printf "%d", $(GRADE_PERIOD_NS) * 1000 + 0.5 }')

# Sign-off configuration of each level for the grade: signoff/ssc_part_100mhz.toml for the
# 100 MHz grade, signoff/ssc_part.toml for the specification's 85 MHz bin
GRADE_SUFFIX = $(if $(filter 85mhz,$(GRADE)),,_$(GRADE))
PART_SIGNOFF_NAME = ssc_part$(GRADE_SUFFIX)
TOP_SIGNOFF_NAME = ssc_top$(GRADE_SUFFIX)
