# ============================================================================
# sources.mk  Patched sources of the decision-enable ECO
# ============================================================================

ECO1_SRC     ?= build/eco1/src
ECO1_STAGE   := build/eco1/src.stage
ECO1_PATCHES := eco/dec_en_rtl.patch eco/dec_en_bench.patch eco/dec_en_model.patch eco/dec_en_design.patch

.PHONY: eco1-sources

# Release 1.0's sources are copied and patched on every call. The result is
# then synchronized by content and without times, so a file whose content is
# unchanged keeps its time stamp and nothing downstream rebuilds for it.
eco1-sources:
	rm -rf $(ECO1_STAGE)
	mkdir -p $(ECO1_STAGE)/tests $(ECO1_SRC)
	rsync -a --exclude __pycache__ rtl tb model designs design.json $(ECO1_STAGE)/
	rsync -a --exclude __pycache__ tests/cases $(wildcard tests/test_*.py) $(ECO1_STAGE)/tests/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -s -f --no-backup-if-mismatch -d $(ECO1_STAGE) < $$patch || { echo "eco1-sources: $$patch does not apply"; exit 1; }; \
	done
	rsync -rlp --checksum --delete $(ECO1_STAGE)/ $(ECO1_SRC)/
	rm -rf $(ECO1_STAGE)
