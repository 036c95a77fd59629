# Protocol model checks with rumur, called by make model at the top level

MODEL_BUILD ?= $(CURDIR)/../build/model

.PHONY: all model clean

all model:
	MODEL_BUILD=$(MODEL_BUILD) sh ./run.sh

clean:
	rm -rf $(MODEL_BUILD)
