MODEL_DIR := $(BUILD)/model
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS := 4
MODEL_TIMEOUT := 600

# The thread count is fixed when rumur writes the checker, not when it runs.
# Unpacked states check the link model faster, and every model fits in memory.
MODEL_GEN = rumur --threads $(MODEL_THREADS) --pack-state off

# A model passes when its checker finishes within the time-out and reports no
# error. Each model must also fail on a copy with one rule of the RTL undone.
define model_pass
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || true
	grep -A6 '^Status' $(MODEL_DIR)/$(1).log
	grep -q 'No error found' $(MODEL_DIR)/$(1).log
	grep -q 'states, .* rules fired' $(MODEL_DIR)/$(1).log
endef

define model_fail
	if cmp -s $(2) $(MODEL_DIR)/$(1).m; then echo "model: $(1) is not a changed copy"; exit 1; fi
	$(MODEL_GEN) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	gcc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	if timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; then exit 1; fi
	grep -A2 'error trace for' $(MODEL_DIR)/$(1).log
	grep -Eq '$(3)' $(MODEL_DIR)/$(1).log
endef

.PHONY: model model-tool model-link model-pipeline
model: model-link model-pipeline

model-tool:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_DIR)

# link protocol with this design and with the fastest partner as sender, with
# the output queue's stale flags; it passes with 3 queue entries and with 4,
# liveness included (with 4 the liveness proof takes longer than the search).
# Copies that must fail: an up pin that can drop for a single cycle, the other
# channel still returning credits while a completion is ready, channel 1
# completing without waiting for channel 0, the discard rule without stale
# flags (on the old flit sent and, without that check, on the framing at the
# receiver), flags that a write never clears, and with 4 entries a stale head
# that is ready to send.
LINK_MODEL_TIMEOUT := 1800

model-link: MODEL_TIMEOUT = $(LINK_MODEL_TIMEOUT)
model-link: model-tool
	$(MODEL_GEN) --output $(MODEL_DIR)/link.c model/murphi/link.m
	gcc $(MODEL_CFLAGS) -o $(MODEL_DIR)/link $(MODEL_DIR)/link.c -lpthread
	$(call model_pass,link)
	sed 's/^  fast_partner: false;/  fast_partner: true;/' model/murphi/link.m > $(MODEL_DIR)/link_fast.m
	if cmp -s model/murphi/link.m $(MODEL_DIR)/link_fast.m; then echo "model: link_fast is not a changed copy"; exit 1; fi
	$(MODEL_GEN) --output $(MODEL_DIR)/link_fast.c $(MODEL_DIR)/link_fast.m
	gcc $(MODEL_CFLAGS) -o $(MODEL_DIR)/link_fast $(MODEL_DIR)/link_fast.c -lpthread
	$(call model_pass,link_fast)
	sed 's/nb.own_up := b.enable & (b.own_up | !b.own_up_sent);/nb.own_up := b.enable;/' \
	  model/murphi/link.m > $(MODEL_DIR)/link_dip.m
	$(call model_fail,link_dip,model/murphi/link.m,ends with the port down|a head where the rest of a packet|flit without a credit on an up link)
	sed 's/ & !completion_pending//' model/murphi/link.m > $(MODEL_DIR)/link_hold.m
	$(call model_fail,link_hold,model/murphi/link.m,a ready completion lost the write port for too long)
	sed 's/ & !accept_other & !zero_ready;/ \& !accept_other;/' model/murphi/link.m > $(MODEL_DIR)/link_order.m
	$(call model_fail,link_order,model/murphi/link.m,channel 1 completed while channel 0 had a completion ready)
	sed 's/^  queue_depth: 3;/  queue_depth: 4;/' model/murphi/link.m > $(MODEL_DIR)/link_four.m
	if cmp -s model/murphi/link.m $(MODEL_DIR)/link_four.m; then echo "model: link_four is not a changed copy"; exit 1; fi
	$(MODEL_GEN) --output $(MODEL_DIR)/link_four.c $(MODEL_DIR)/link_four.m
	gcc $(MODEL_CFLAGS) -o $(MODEL_DIR)/link_four $(MODEL_DIR)/link_four.c -lpthread
	$(call model_pass,link_four)
	sed 's/^  return a.count > 0 & a.entry\[0\].stale;/  return false;/' model/murphi/link.m > $(MODEL_DIR)/link_unflagged.m
	$(call model_fail,link_unflagged,model/murphi/link.m,no flit from before a link fall is sent after link-up)
	sed 's/^  !(a.out_valid & a.out_old);/  true;/' $(MODEL_DIR)/link_unflagged.m > $(MODEL_DIR)/link_framing.m
	$(call model_fail,link_framing,$(MODEL_DIR)/link_unflagged.m,a body flit arrived where a head was expected|a head where the rest of a packet was expected)
	sed 's/^    na.entry\[na.count\].stale := false;/    na.entry[na.count].stale := true;/' model/murphi/link.m > $(MODEL_DIR)/link_sticky.m
	$(call model_fail,link_sticky,model/murphi/link.m,a flit granted after the last link fall was discarded)
	sed -e 's/^  queue_depth: 3;/  queue_depth: 4;/' -e 's/ & !a_head_stale() & / \& /' model/murphi/link.m > $(MODEL_DIR)/link_ready.m
	$(call model_fail,link_ready,model/murphi/link.m,no flit from before a link fall is sent after link-up)

# allocator pipeline, and a copy that bypasses staging while a read is in flight
model-pipeline: model-tool
	$(MODEL_GEN) --output $(MODEL_DIR)/pipeline.c model/murphi/pipeline.m
	gcc $(MODEL_CFLAGS) -o $(MODEL_DIR)/pipeline $(MODEL_DIR)/pipeline.c -lpthread
	$(call model_pass,pipeline)
	sed 's/& !read_return\[i\]\[c\] & chan\[i\]\[c\].stage_count != staging_depth;/\& chan[i][c].stage_count != staging_depth;/' \
	  model/murphi/pipeline.m > $(MODEL_DIR)/pipeline_bypass.m
	$(call model_fail,pipeline_bypass,model/murphi/pipeline.m,a body flit entered staging as a head)
