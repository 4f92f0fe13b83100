# ============================================================================
# files.f : file list of the mixed-clock case
# ============================================================================
tests/cases/scan_table/scan_case/layout/final.v
