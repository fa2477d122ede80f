"""Constants and choices of the block that the model follows."""

FRAME_BITS = 311040
RESPONSE_TIME = 87091
BITS_PER_UP_BYTE = 16
PLOU_FIXED = 6

# Framer synchronization: Psyncs found in a row to enter sync, and missed in
# a row to leave it
SYNC_CONFIRM = 2
SYNC_LOSS = 5

# Frames of the sync state whose Psync was missed are still parsed
PARSE_MISSED_PSYNC = True

QUEUE_PAGE_BYTES = 128
QUEUE_POOL_PAGES = 128
QUEUE_DESCRIPTOR_BYTES = 8
DEFAULT_CAP_PAGES = 24
STAGE_BYTES = 1024

PLOAMU_NONE = 0x04
