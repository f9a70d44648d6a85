# Rounding ECO

ECO_BUILD := build/eco
ECO_SRC   := $(ECO_BUILD)/src
eco_src_INPUTS := design.json eco/round.patch $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*' | sort)

.PHONY: eco-src eco-bench

eco-src: $(ECO_SRC)/design.json

$(ECO_BUILD)/src.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(eco_src_INPUTS) | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "eco-src: inputs changed"; fi

$(ECO_SRC)/design.json: $(ECO_BUILD)/src.sha256
	@echo "eco-src: copying the frozen sources into $(ECO_SRC)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb model tests design.json $(ECO_SRC)/
	@find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +

	@echo "eco-src: applying eco/round.patch"
	@patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/eco/round.patch

	@echo "eco-src: writing the case files from the patched model"
	@cd $(ECO_SRC) && python3 -m model.cases

# Sign-off reads design.json from the project root, so the copy names its own files from there, and
# the bench finds its case files through +cases.
	@sed -i -e 's#"\(rtl\|tb\|tests\|model\)/#"$(ECO_SRC)/\1/#' \
	  -e 's#"+test=\([a-z_]*\)"#"+test=\1 +cases=$(ECO_SRC)/tests/cases"#' $(ECO_SRC)/design.json
	@echo "eco-src: done"

eco-bench: $(ECO_SRC)/design.json
	$(SIGNOFF) run -j $(THREADS) signoff/gmap_eco.toml --only lock,design,bench,coverage,mutants 2>&1 | tee $(ECO_BUILD)/bench.log
