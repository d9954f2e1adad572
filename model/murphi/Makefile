# Murphi model checks, outside CI

CHECKS ?=

model:
	./run.sh $(CHECKS)

.PHONY: model
