# ============================================================================
# base_b.mk  Build of base B from its frozen source
# ============================================================================

SHELL := /bin/bash

include tools/base_b/tools.mk
include base_b/flow/flow.mk
