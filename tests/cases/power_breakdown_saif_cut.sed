# ============================================================================
# power_breakdown_saif_cut.sed : idle SAIF cut after 200,000 lines
# ============================================================================

# The file stops inside the bench's nets with its scopes still open
200000q
