# ----------------------------------------------------------------------------
# eco2.mk : equivalence command of ECO 2
# ----------------------------------------------------------------------------

ECO2_EQUIV = EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_THREADS=4 tools/eco2_check.sh
ECO2_POINTS = EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_THREADS=4 tools/eco2_points.sh
