# ============================================================================
# power_feed.mk : supply feed points of both levels
# ============================================================================
# Included by the Makefile after scripts/checks.mk.

FEED_DEF         ?= build/pusch_top/final/final.def
FEED_OUT         := $(CHECKS)/feed
FEED_FILES       := signoff/pusch_carrier.feed.toml signoff/pusch_top.feed.toml

# Upper straps of the SoC over the top
SOC_STRAP_PITCH  := 21.6
SOC_STRAP_OFFSET := 5.4
SOC_STRAP_NETS   := VDD,VSS

# $(call feed_points,CARRIER_OUT,TOP_OUT,EXTRA_OPTIONS)
define feed_points
	$(PYTHON) scripts/feed_points.py partition --top-def $(FEED_DEF) --lef $(CARRIER_LEF) --out $(1) $(3)
	$(PYTHON) scripts/feed_points.py top --top-def $(FEED_DEF) --pitch $(SOC_STRAP_PITCH) \
	    --offset $(SOC_STRAP_OFFSET) --nets $(SOC_STRAP_NETS) --out $(2) $(3)
endef

# ----------------------------------------------------------------------------
# Regeneration and check
# ----------------------------------------------------------------------------
feed-points:
	$(call feed_points,signoff/pusch_carrier.feed.toml,signoff/pusch_top.feed.toml)

# The committed feed must be the one that the built top gives.
check-feed-points:
	@mkdir -p $(FEED_OUT)
	$(call feed_points,$(FEED_OUT)/pusch_carrier.feed.toml,$(FEED_OUT)/pusch_top.feed.toml)
	@for file in $(FEED_FILES); do \
	    diff -q $$file $(FEED_OUT)/$$(basename $$file) || { echo "$$file differs from the built layout's feed"; exit 1; }; \
	done; echo "feed points match the built layout"

# A strap pitch that the top does not have must stop the generator.
check-feed-points-fails:
	@mkdir -p $(FEED_OUT)
	@sed 's/^set top_strap_pitch .*/set top_strap_pitch 10.8/' flow/pusch_top.tcl > $(FEED_OUT)/wrong_pitch.tcl
	@if $(PYTHON) scripts/feed_points.py partition --top-def $(FEED_DEF) --lef $(CARRIER_LEF) \
	    --top-settings $(FEED_OUT)/wrong_pitch.tcl --out $(FEED_OUT)/wrong_pitch.toml > $(FEED_OUT)/wrong_pitch.log 2>&1; then \
	    echo "the generator took a wrong strap pitch"; exit 1; fi
	@grep -q "lies on no slot of the settings" $(FEED_OUT)/wrong_pitch.log && echo "the generator caught a wrong strap pitch"

.PHONY: feed-points check-feed-points check-feed-points-fails

# ----------------------------------------------------------------------------
# Narrowed top
# ----------------------------------------------------------------------------
# The narrowed top keeps the base partition, whose own sign-off takes the
# feed of the base copy with the longest unfed stretch of pin.
NARROW_FEED_DEF      ?= build/narrow/pusch_top/final/final.def
NARROW_FEED_SETTINGS ?= build/narrow/source/flow/pusch_top.tcl

feed-points-narrow:
	$(PYTHON) scripts/feed_points.py top --top-def $(NARROW_FEED_DEF) --top-settings $(NARROW_FEED_SETTINGS) \
	    --pitch $(SOC_STRAP_PITCH) --offset $(SOC_STRAP_OFFSET) --nets $(SOC_STRAP_NETS) \
	    --out signoff/pusch_top-narrow.feed.toml

check-feed-points-narrow:
	@mkdir -p $(FEED_OUT)
	$(PYTHON) scripts/feed_points.py top --top-def $(NARROW_FEED_DEF) --top-settings $(NARROW_FEED_SETTINGS) \
	    --pitch $(SOC_STRAP_PITCH) --offset $(SOC_STRAP_OFFSET) --nets $(SOC_STRAP_NETS) \
	    --out $(FEED_OUT)/pusch_top-narrow.feed.toml
	@diff -q signoff/pusch_top-narrow.feed.toml $(FEED_OUT)/pusch_top-narrow.feed.toml \
	    || { echo "signoff/pusch_top-narrow.feed.toml differs from the built layout's feed"; exit 1; }
	@echo "feed points match the built narrowed layout"

.PHONY: feed-points-narrow check-feed-points-narrow
