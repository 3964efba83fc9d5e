# Drops the parasitics of the slice's second net, an internal one, so that
# every copy of it is left unannotated.
/^\*D_NET \*2 /,/^\*END/d
