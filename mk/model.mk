model_default_goal := $(.DEFAULT_GOAL)
BUILD ?= build
MODEL_BUILD := $(BUILD)/model
MODEL_SOURCE := model/murphi/snapshot_ring.m
RUMUR ?= rumur
MODEL_RUMUR_FLAGS := --deadlock-detection stuck --colour off

# plant number and a phrase that its counterexample must contain
MODEL_PLANTS := 1:no.snapshot.dropped 2:not.the.row.above 3:deadlock 4:full.incoming.macro 5:deadlock

.PHONY: model model-plants

$(MODEL_BUILD)/snapshot_ring.c: $(MODEL_SOURCE)
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/snapshot_ring: $(MODEL_BUILD)/snapshot_ring.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

model: $(MODEL_BUILD)/snapshot_ring
	$< > $(MODEL_BUILD)/snapshot_ring.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/snapshot_ring.log; exit 1; }
	grep -E "cover|states," $(MODEL_BUILD)/snapshot_ring.log

# every planted fault must be found
model-plants: $(MODEL_SOURCE)
	mkdir -p $(MODEL_BUILD)
	for entry in $(MODEL_PLANTS); do \
	  plant=$${entry%%:*}; \
	  expect=$${entry#*:}; \
	  base=$(MODEL_BUILD)/plant_$$plant; \
	  sed "s/^  PLANT: 0;/  PLANT: $$plant;/" $(MODEL_SOURCE) > $$base.m || exit 1; \
	  $(RUMUR) $(MODEL_RUMUR_FLAGS) --output $$base.c $$base.m || exit 1; \
	  $(CC) -O2 -mcx16 -o $$base $$base.c -lpthread || exit 1; \
	  if $$base > $$base.log 2>&1; then echo "plant $$plant: no error found"; exit 1; fi; \
	  grep -q -E "$$expect" $$base.log || { echo "plant $$plant: wrong error"; exit 1; }; \
	  echo "plant $$plant: $$(grep -m1 -A2 'error trace for' $$base.log | tail -n 1)"; \
	done

# an include must not take over the default goal
.DEFAULT_GOAL := $(model_default_goal)
