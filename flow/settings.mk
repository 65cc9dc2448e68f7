# One setting of a level, as make reads the level's flow settings
#
#   make -s -f flow/settings.mk CONFIG=flow/config_1200.mk SETTING=ECO_HOLD_MARGIN
#
# prints the value that the level's own settings file gives the setting, with
# its includes and conditions, so that no stage reads a setting from a
# file's text. It prints nothing for a setting that the file leaves unset.
ifeq ($(CONFIG),)
$(error CONFIG must name a level's flow settings file)
endif
ifeq ($(SETTING),)
$(error SETTING must name a setting)
endif
include $(CONFIG)

.PHONY: print
print:
	@printf '%s\n' '$($(SETTING))'
