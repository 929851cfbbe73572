# Unit tests of the transform unit and its FP32 converter against the C model

TRANSFORM_BUILD ?= build/unit_transform
TRANSFORM_VERILATOR ?= verilator
TRANSFORM_CC ?= gcc
TRANSFORM_RTL := rtl/tsdf_pkg.sv rtl/tsdf_transform_multiplier.sv \
  rtl/tsdf_transform_divider.sv rtl/tsdf_fp32_convert.sv rtl/tsdf_origin.sv \
  rtl/tsdf_transform.sv
TRANSFORM_MODEL := $(TRANSFORM_BUILD)/tsdf_frame.o
TRANSFORM_FLAGS := --cc --exe --build -j 4 -O2 -Wall -Wno-UNUSEDPARAM \
  --x-assign unique --x-initial unique \
  -CFLAGS "-O2 -std=c++17 -I$(abspath model)" -LDFLAGS "$(abspath $(TRANSFORM_MODEL))"

.PHONY: unit-transform

unit-transform: $(TRANSFORM_BUILD)/convert/Vtsdf_fp32_convert $(TRANSFORM_BUILD)/transform/Vtsdf_transform
	$(TRANSFORM_BUILD)/convert/Vtsdf_fp32_convert
	$(TRANSFORM_BUILD)/transform/Vtsdf_transform +verilator+rand+reset+2 +verilator+seed+7

$(TRANSFORM_MODEL): model/tsdf_frame.c model/tsdf_model.h
	@mkdir -p $(dir $@)
	$(TRANSFORM_CC) -std=c99 -O2 -Wall -c -o $@ model/tsdf_frame.c

$(TRANSFORM_BUILD)/convert/Vtsdf_fp32_convert: rtl/tsdf_fp32_convert.sv tests/unit/transform_convert_main.cpp $(TRANSFORM_MODEL)
	$(TRANSFORM_VERILATOR) $(TRANSFORM_FLAGS) --Mdir $(TRANSFORM_BUILD)/convert \
	  --top-module tsdf_fp32_convert rtl/tsdf_fp32_convert.sv tests/unit/transform_convert_main.cpp

$(TRANSFORM_BUILD)/transform/Vtsdf_transform: $(TRANSFORM_RTL) tests/unit/transform_main.cpp $(TRANSFORM_MODEL)
	$(TRANSFORM_VERILATOR) $(TRANSFORM_FLAGS) --Mdir $(TRANSFORM_BUILD)/transform \
	  --top-module tsdf_transform $(TRANSFORM_RTL) tests/unit/transform_main.cpp

unit: unit-transform
