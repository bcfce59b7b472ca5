RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16 -pthread
MODELS := swb_protocol swb_append
OUT ?= ../../build/murphi

all: $(MODELS:%=$(OUT)/%.log)

$(OUT)/%.c: %.m
	mkdir -p $(OUT)
	$(RUMUR) --threads 4 --deadlock-detection stuck --output $@ $<

$(OUT)/%.bin: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -latomic

$(OUT)/%.log: $(OUT)/%.bin
	timeout 300 $< > $@ 2>&1 || { tail -40 $@; exit 1; }
	grep -E "states|rules fired|No error found" $@

.PHONY: all
