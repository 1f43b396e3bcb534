# EQUIVALENCE FILES
# Where the equivalence run keeps its inputs and results, and its job writer.
SLICE_EQ_OUT := $(SLICE_BUILD)/eqcheck
SLICE_EQ_SCRIPT := tools/eqcheck_job.py
