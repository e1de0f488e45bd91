# ============================================================================
# config.mk  Revision A, full outline
# ============================================================================

export TMU_LEVEL    = tmu_a
export TMU_REVISION = A

include flow/config.mk

