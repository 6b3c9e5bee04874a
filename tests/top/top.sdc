# The top adds no logic between its ports and the slice's, so the slice's
# constraints for the session's corner apply as the views give them.
source $::env(VIEWS_DIR)/fulvetta_fpe_$::env(TOP_CORNER).sdc
