# Content keys

# A stage depends on a key file instead of on its sources. The key lists each
# setting and the digest of each input file, and is rewritten only when that
# text changes, so its date follows content, not the dates of the inputs.
# The recipe of a key file is $(call content_key,FILES,SETTINGS) alone, with
# FORCE as a prerequisite. It is marked + so that make -n writes the key too
# and then reads its real date instead of taking it as new. Names are written
# relative to the folder make runs in, so a key does not depend on where the
# checkout is.

# Leave the default goal to the Makefile
KEYS_GOAL := $(.DEFAULT_GOAL)

.PHONY: FORCE
FORCE:

.DEFAULT_GOAL := $(KEYS_GOAL)

key_path    = $(patsubst $(CURDIR)/%,%,$(abspath $(1)))
key_setting = '$(1)=$(subst ','\'',$($(1)))'

define content_key
$(shell mkdir -p $(@D) && { printf '%s\n' $(foreach setting,$(2),$(call key_setting,$(setting))) \
  $(if $(strip $(1)),&& sha256sum $(call key_path,$(1))); } > $@.$$$$$$$$.new \
  && { if [ ! -f $@ ]; then echo "key $(call key_path,$@): new" >&2; mv -f $@.$$$$$$$$.new $@; \
       elif cmp -s $@.$$$$$$$$.new $@; then rm -f $@.$$$$$$$$.new; \
       else diff $@ $@.$$$$$$$$.new | awk '/^> / { sub(/^> ([0-9a-f]+  )?/, ""); sub(/=.*/, ""); names = names " " $$0 } \
         END { print "key $(call key_path,$@) changed:" names }' >&2; mv -f $@.$$$$$$$$.new $@; fi; } \
  || { rm -f $@.$$$$$$$$.new; echo "key $(call key_path,$@): cannot read every input" >&2; echo "exit 1"; })
endef
