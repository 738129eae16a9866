# content stamps: a stage reruns when the content of its sources changes, not their dates.
# $(call content_stamp,NAME,FILES) rewrites build/stamps/NAME.sha only when the hash of FILES
# differs from the stored one, and expands to that file's path for use as a prerequisite.
define content_stamp
$(shell mkdir -p build/stamps && f=build/stamps/$(1).sha && sha256sum $(sort $(2)) | sha256sum > $$f.new && if cmp -s $$f.new $$f; then rm -f $$f.new; else mv $$f.new $$f; fi && echo $$f)
endef

RTL_FILES := rtl/ccu_pkg.sv $(filter-out rtl/ccu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := $(sort $(wildcard sim/*.sv))
