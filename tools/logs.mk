# Lines of the layout tool's log that the Makefile echoes after a stage. They
# are the tool's own messages, so they stand here and not in the Makefile.
# None is a stage input: the layout is not redone when they change.

# the global route's overflow summary
OVERFLOW_LOG_LINE = GRT-9010
# the global route's overflow summary and the detailed router's violations
ROUTE_LOG_LINES = GRT-9010|violations are left
