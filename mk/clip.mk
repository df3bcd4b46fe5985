# Full-size clip-mode run, on the full-size top-level testbench

BUILD ?= build
CLIP_TB := $(BUILD)/top/full/top_tb
CLIP_LOG := $(BUILD)/top/clip

.PHONY: top-test-clip

top-test-clip: $(CLIP_TB)
	@mkdir -p $(CLIP_LOG)
	{ $(CLIP_TB) clip_full_hd; echo $$? > $(CLIP_LOG)/rc; } | tee $(CLIP_LOG)/clip_full_hd.log; \
	exit $$(cat $(CLIP_LOG)/rc)
