# Protocol models

BUILD ?= $(CURDIR)/../build/murphi
RUN = ./run_model.sh

.PHONY: all messages pipe

all: messages pipe

messages:
	@$(RUN) afc_messages 0 0 stuck pass $(BUILD)
	@$(RUN) afc_messages 1 0 stuck "beat passed its descriptor before it opened" $(BUILD)
	@$(RUN) afc_messages 8 0 stuck deadlock $(BUILD)
	@$(RUN) afc_messages 2 0 stuck "beat counted as covering after it entered the broadcast" $(BUILD)
	@$(RUN) afc_messages 7 0 stuck deadlock $(BUILD)
	@$(RUN) afc_messages 3 0 stuck "descriptor takes data of another configuration" $(BUILD)
	@$(RUN) afc_messages 6 0 stuck "descriptor takes data of another configuration" $(BUILD)
	@$(RUN) afc_messages 4 0 stuck "beat written twice into one descriptor" $(BUILD)
	@$(RUN) afc_messages 5 0 stuck "return tag outside the row" $(BUILD)

pipe:
	@$(RUN) afc_coalescer_pipe 0 0 stuttering pass $(BUILD)
	@$(RUN) afc_coalescer_pipe 1 0 stuttering "request fetches again an end beat still pending" $(BUILD)
	@$(RUN) afc_coalescer_pipe 2 0 stuttering "beat counted as covering after it entered the broadcast" $(BUILD)
	@$(RUN) afc_coalescer_pipe 3 0 stuttering "beat counted as covering after it entered the broadcast" $(BUILD)
	@$(RUN) afc_coalescer_pipe 4 3 stuttering pass $(BUILD)
	@$(RUN) afc_coalescer_pipe 4 4 stuttering "beat passed its descriptor before it opened" $(BUILD)
	@$(RUN) afc_coalescer_pipe 5 0 stuttering "first request waits for an ID" $(BUILD)
	@$(RUN) afc_coalescer_pipe 6 0 stuttering "first request left waiting behind an ordinary one" $(BUILD)
	@$(RUN) afc_coalescer_pipe 7 0 stuttering "first request left waiting behind an ordinary one" $(BUILD)
