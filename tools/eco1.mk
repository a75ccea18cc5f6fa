# ----------------------------------------------------------------------------
# eco1.mk : equivalence command of ECO 1
# ----------------------------------------------------------------------------

ECO1_EQUIV = EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_THREADS=4 tools/eco1_check.sh
