# version 1.2: the tagged sources with the ECO patch applied, in a copy under
# build/eco/src. The copy is patched in a stage folder first and then
# synchronized file by file, so that a change of the testbench alone leaves
# the RTL files that a running synthesis reads untouched.
ECO_PATCH = eco/tournus-1.2.patch
ECO_SRC = build/eco/src
ECO_STAGE = $(ECO_SRC)/.stage
ECO_STAMP = $(ECO_SRC)/.patched
ECO_SOURCES := $(shell git ls-files rtl tb model 2>/dev/null || find rtl tb model -type f)

.PHONY: eco-sources
eco-sources: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_PATCH) $(ECO_SOURCES) eco/eco.mk
	rm -rf $(ECO_STAGE)
	mkdir -p $(ECO_STAGE)
	cp -r rtl tb model $(ECO_STAGE)/
	patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(ECO_STAGE) < $(ECO_PATCH)
	rsync -r --checksum --delete --exclude=/.stage --exclude=/.patched $(ECO_STAGE)/ $(ECO_SRC)/
	rm -rf $(ECO_STAGE)
	touch $@
