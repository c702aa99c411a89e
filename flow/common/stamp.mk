# CONTENT STAMPS
# Make redoes a stage when its inputs' contents change, not their dates. The stamp of an output X is X.stamp.
# The rule of X.stamp lists what the stage reads: its scripts and constraints, and the stamp of the stage
# that wrote its input database. STAMP_SETTINGS holds the settings that the stage passes (threads, corners,
# paths), and STAMP_READS the files it reads without building them. The stamp's recipe always runs and
# rewrites the file only when the hash changes. X depends on X.stamp, and on its input database only for
# the order of the stages.
.PHONY: FORCE
FORCE:

%.stamp: FORCE
	@$(PYTHON) flow/common/stamp $@ $(STAMP_READS) $(filter-out FORCE,$^) --setting '$(subst ','\'',$(STAMP_SETTINGS))'

# A recipe that fails leaves no output behind, so that the next run does it again
.DELETE_ON_ERROR:

# $(call keep_output,command) runs a check with its output in $@. A failure prints the output and removes $@;
# the check's target prints it after a pass.
keep_output = ( $(1) ) > $@ 2>&1 || { cat $@; exit 1; }
