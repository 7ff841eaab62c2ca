comma := ,
# content stamps
# $(call stamp,NAME,FILES) writes build/stamps/NAME.sha256 only when the hash of FILES changes,
# so a stage that depends on the stamp reruns on a change of content and never on a change of date
stamp = $(shell mkdir -p build/stamps && cat $(sort $(2)) /dev/null 2>/dev/null | sha256sum > build/stamps/$(1).new && \
	(cmp -s build/stamps/$(1).new build/stamps/$(1).sha256 && rm -f build/stamps/$(1).new || \
	mv -f build/stamps/$(1).new build/stamps/$(1).sha256))build/stamps/$(1).sha256
