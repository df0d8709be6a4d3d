# Supply pins of new cells

# The flow adds buffers and tie cells in several stages but connects their
# supply pins only in its final report. Connect them by the grid's rules.
global_connect
