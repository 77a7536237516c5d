# Window protocol model checks (rumur), run with: make -f formal/model.mk model

MODEL_DIR := build/window/model
RUMUR     := rumur
CC        := cc
THREADS   := 2

.PHONY: model model-msg model-pipe

model: model-msg model-pipe

$(MODEL_DIR):
	mkdir -p $@

# message level: liveness as well as the safety properties
$(MODEL_DIR)/window_msg: formal/window_msg.m | $(MODEL_DIR)
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $@.c $<
	$(CC) -O2 -mcx16 -o $@ $@.c -lpthread

# pipeline: a state in which no input makes progress is reported as a deadlock
$(MODEL_DIR)/window_pipe: formal/window_pipe.m | $(MODEL_DIR)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuttering --output $@.c $<
	$(CC) -O2 -mcx16 -o $@ $@.c -lpthread

model-msg: $(MODEL_DIR)/window_msg
	@echo "model: window_msg"
	$< | grep -v "states explored in"

model-pipe: $(MODEL_DIR)/window_pipe
	@echo "model: window_pipe"
	$< | grep -v "states explored in"
