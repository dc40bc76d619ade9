MODEL_DIR := $(BUILD)/model
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS ?= 4

# A model passes when the checker ends with no error. The link model must also
# fail on a copy whose up pin can drop for a single cycle.
.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_DIR)
	rumur --output $(MODEL_DIR)/link.c model/murphi/link.m
	gcc $(MODEL_CFLAGS) -o $(MODEL_DIR)/link $(MODEL_DIR)/link.c -lpthread
	$(MODEL_DIR)/link --threads $(MODEL_THREADS) > $(MODEL_DIR)/link.log 2>&1 || true
	grep -A4 '^Status' $(MODEL_DIR)/link.log
	grep -q 'No error found' $(MODEL_DIR)/link.log
	sed 's/nb.own_up := b.enable & (b.own_up | !b.own_up_sent);/nb.own_up := b.enable;/' \
	  model/murphi/link.m > $(MODEL_DIR)/link_dip.m
	if cmp -s model/murphi/link.m $(MODEL_DIR)/link_dip.m; then exit 1; fi
	rumur --output $(MODEL_DIR)/link_dip.c $(MODEL_DIR)/link_dip.m
	gcc $(MODEL_CFLAGS) -o $(MODEL_DIR)/link_dip $(MODEL_DIR)/link_dip.c -lpthread
	if $(MODEL_DIR)/link_dip --threads $(MODEL_THREADS) > $(MODEL_DIR)/link_dip.log 2>&1; then exit 1; fi
	grep -q 'error(s) found' $(MODEL_DIR)/link_dip.log
