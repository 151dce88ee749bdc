MURPHI_BUILD := $(BUILD)/murphi
MURPHI_THREADS := 8
MURPHI_TIME_LIMIT := 300
MESSAGE_FAULTS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
PIPELINE_FAULTS := 1 2 4 5 7 8 9 10 11 12

.PHONY: model model-faults

# $(1) model, $(2) fault number, $(3) pass or fail
define murphi_check
	@mkdir -p $(MURPHI_BUILD)
	@sed 's/^  FAULT: 0;/  FAULT: $(2);/' murphi/$(1).m > $(MURPHI_BUILD)/$(1)-$(2).m
	@grep -q '^  FAULT: $(2);' $(MURPHI_BUILD)/$(1)-$(2).m
	rumur --threads $(MURPHI_THREADS) --deadlock-detection stuck --output $(MURPHI_BUILD)/$(1)-$(2).c $(MURPHI_BUILD)/$(1)-$(2).m
	cc -O2 -mcx16 -o $(MURPHI_BUILD)/$(1)-$(2) $(MURPHI_BUILD)/$(1)-$(2).c -lpthread
	@status=0; timeout $(MURPHI_TIME_LIMIT) $(MURPHI_BUILD)/$(1)-$(2) > $(MURPHI_BUILD)/$(1)-$(2).log || status=$$?; \
	grep -A3 -E 'error trace for|^Status' $(MURPHI_BUILD)/$(1)-$(2).log | grep -v '^--' ; \
	grep -E 'states, .* rules fired' $(MURPHI_BUILD)/$(1)-$(2).log ; \
	if [ "$(3)" = pass ]; then \
	  test $$status -eq 0 && grep -q 'No error found' $(MURPHI_BUILD)/$(1)-$(2).log \
	    || { echo "FAIL $(1) fault $(2): expected no error (exit $$status)"; exit 1; }; \
	else \
	  test $$status -eq 1 && grep -q 'error trace for' $(MURPHI_BUILD)/$(1)-$(2).log \
	    || { echo "FAIL $(1) fault $(2): fault not caught (exit $$status)"; exit 1; }; \
	fi
	@echo "PASS $(1) fault $(2) ($(3))"

endef

model:
	$(call murphi_check,message,0,pass)
	$(call murphi_check,pipeline,0,pass)

model-faults:
	$(foreach f,$(MESSAGE_FAULTS),$(call murphi_check,message,$(f),fail))
	$(foreach f,$(PIPELINE_FAULTS),$(call murphi_check,pipeline,$(f),fail))
