# afg_top ECO
# ECOs run on the frozen routed database as scripts of their own, with any RTL change as a patch applied to a
# copy, so that make still rebuilds the frozen design. There is none yet.
error "afg_top has no ECO"
