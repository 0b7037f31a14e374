# =============================================================================
# Makefile : protocol model checks, standalone
# =============================================================================

include model.mk
