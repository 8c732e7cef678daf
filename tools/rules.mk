# equivalence: eqcheck on the last layout against the rtl
EQCHECK_DB ?= $(BUILD)/final.odb
EQCHECK_THREADS ?= 4
EQCHECK_WALL ?= 1200

.PHONY: equivalence

# The hints are the stages of the synthesis run that the database came from.
equivalence: $(EQCHECK_DB) $(BUILD)/synth.v
	THREADS=$(EQCHECK_THREADS) EQCHECK_WALL=$(EQCHECK_WALL) tools/eqcheck.sh $(EQCHECK_DB) $(BUILD)/stages $(RTL)

# places at which a detailed route could not keep a non-default rule's
# spacing, read from laypnr's log (the landing ECO)
TAPER_PLACES = tools/taper_places.sh
