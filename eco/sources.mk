# ECO SOURCES
# The RTL and bench in rtl/ and tb/ stay as frozen at release 1.0. Each later release is a patch on the one
# before it, applied to a copy under build/src: 1.1 takes the hit-slot reserve and the response pacing hold
# as parameters, and 1.2 adds the drain pacing limit. Each copy also gets a file list with paths from the
# project's root.
SRC_DIR := $(BUILD)/src
SRC_PATCH_1.1 := eco/release_1_1.patch
SRC_PATCH_1.2 := $(SRC_PATCH_1.1) eco/release_1_2.patch

# Release 2.0 is the 1.2 function at 1 GHz. An RTL change for its timing is one more patch on 1.2, and the 2.0
# copy is built only once that patch exists. Until then the 2.0 RTL is the 1.2 RTL.
RELEASE_2_0_PATCH := eco/release_2_0.patch
SRC_PATCH_2.0 := $(SRC_PATCH_1.2) $(RELEASE_2_0_PATCH)

# Release 2.1 mends the 1.2 function: ready hit responses are loaded in turn from the slot after the one loaded
# last, and the error flags and record offered to the APB side are left out of the reset.
SRC_PATCH_2.1 := $(SRC_PATCH_1.2) eco/release_2_1.patch
SRC_RELEASES := 1.1 1.2 $(if $(wildcard $(RELEASE_2_0_PATCH)),2.0) 2.1
SRC_FROZEN := $(RTL_LIST) $(RTL_FILES) tb/wcb_tb.sv tb/wcb_model_pkg.sv

# $(call src_files,RELEASE) names the patched RTL files of a release, in the order of rtl/files.f.
src_files = $(addprefix $(SRC_DIR)/$(1)/,$(RTL_FILES))
src_list = $(SRC_DIR)/$(1)/files.f

define src_copy
$(SRC_DIR)/$(1)/files.f: $(SRC_FROZEN) $(SRC_PATCH_$(1))
	rm -rf $(SRC_DIR)/$(1)
	mkdir -p $(SRC_DIR)/$(1)/tb
	cp -r rtl $(SRC_DIR)/$(1)/rtl
	cp tb/wcb_tb.sv tb/wcb_model_pkg.sv $(SRC_DIR)/$(1)/tb/
	for patch in $(SRC_PATCH_$(1)); do patch -s -p1 -d $(SRC_DIR)/$(1) < $$$$patch || exit 1; done
	printf '%s\n' $(addprefix $(SRC_DIR)/$(1)/,$(RTL_FILES)) > $$@

$(call src_files,$(1)) $(SRC_DIR)/$(1)/tb/wcb_tb.sv $(SRC_DIR)/$(1)/tb/wcb_model_pkg.sv: $(SRC_DIR)/$(1)/files.f ;
endef
$(foreach release,$(SRC_RELEASES),$(eval $(call src_copy,$(release))))

.PHONY: sources
sources: $(foreach release,$(SRC_RELEASES),$(call src_list,$(release)))

clean::
	rm -rf $(SRC_DIR)

# PARAMETER CHECKS
# The 1.2 RTL stops elaboration for a hit-slot reserve outside 3 to 8 or a drain pacing limit outside the
# counter's range of 1 to 16. The legal ends must elaborate, and every setting in the case file must stop.
ECO_PARAMETERS_LEGAL = "HIT_RESERVE=3 PACE_LIMIT=1" "HIT_RESERVE=8 PACE_LIMIT=16" "$(METAL_PARAMETERS)"
ECO_PARAMETERS_ILLEGAL ?= tests/cases/eco_parameters_illegal.txt
ECO_PARAMETERS_OUT := $(BUILD)/checks/eco_parameters
elaborate_1_2 = verilator --lint-only -Wno-fatal -Werror-USERFATAL -Wno-WIDTH --top-module wcb -GENTRIES=$(ENTRIES) \
    $$(printf -- '-G%s ' $(1)) tb/models/ICGx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv $(RTL_MODELS) $(call src_files,1.2)

.PHONY: check-eco-parameters
check-eco-parameters: $(call src_list,1.2) $(ECO_PARAMETERS_ILLEGAL)
	@mkdir -p $(ECO_PARAMETERS_OUT)
	@failed=0; count=0; \
	for setting in $(ECO_PARAMETERS_LEGAL); do \
	    count=$$((count + 1)); \
	    if $(call elaborate_1_2,$$setting) > $(ECO_PARAMETERS_OUT)/legal-$$count.log 2>&1; then \
	        echo "elaborates: $$setting"; \
	    else echo "does not elaborate: $$setting, see $(ECO_PARAMETERS_OUT)/legal-$$count.log"; failed=$$((failed + 1)); fi; \
	done; \
	illegal=0; \
	while read -r setting; do \
	    illegal=$$((illegal + 1)); \
	    log=$(ECO_PARAMETERS_OUT)/illegal-$$illegal.log; \
	    if $(call elaborate_1_2,$$setting) > $$log 2>&1; then \
	        echo "elaborates although illegal: $$setting"; failed=$$((failed + 1)); \
	    elif grep -q "$${setting%%=*} [0-9-]* is outside" $$log; then echo "stopped: $$setting"; \
	    else echo "stopped without the range message: $$setting, see $$log"; failed=$$((failed + 1)); fi; \
	done < $(ECO_PARAMETERS_ILLEGAL); \
	if [ $$illegal -eq 0 ]; then echo "$(ECO_PARAMETERS_ILLEGAL) holds no setting"; failed=$$((failed + 1)); fi; \
	if [ $$failed -eq 0 ]; then echo "check-eco-parameters: 3 legal settings elaborate, $$illegal illegal ones stop: PASS"; \
	else echo "check-eco-parameters: $$failed settings judged wrongly: FAIL"; exit 1; fi
