# Cells added since the grid was built (port, scan and repair buffers) get
# their supply pins joined to the rails by the grid's own rules.
global_connect
