# ============================================================================
# winch_csa_model.py
# Transaction-level reference model of Winch-CSA
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes and register bits
# ----------------------------------------------------------------------------

CHANNELS         = 8
QUEUE_DEPTH      = 32
PAGE_LIMIT       = 65536
ADDRESS_MASK     = (1 << 40) - 1
NO_FAILURE       = 0xFFFF
LENGTH_CODE      = 0xFF

ERROR_SPURIOUS   = 0x1
ERROR_EXT_TAG    = 0x2
ERROR_LENGTH     = 0x4
ERROR_CPL_ERROR  = 0x8
ERROR_BITS       = 0xF

CONTROL_PAUSE    = 0x1
CHANNEL_PAUSE    = 0xFF00

IDENTIFIER_FIELD = (1 << 14) - 1


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Transactions
# ----------------------------------------------------------------------------

@dataclass
class Extent:
    start: int
    pages: int
    tag_echo: int

    def word(self):
        if not 1 <= self.pages <= PAGE_LIMIT:
            raise ModelError(f"extent of {self.pages} pages")
        return ((self.start & ADDRESS_MASK)
                | ((self.pages - 1) << 40)
                | ((self.tag_echo & 0xFF) << 56))


@dataclass
class Command:
    tag: int
    extents: list
    kind: int = 0
    flags: int = 0
    statuses: dict = field(default_factory=dict)
    reserved: int = 0

    def descriptor(self):
        if not 1 <= len(self.extents) <= 256:
            raise ModelError(f"command of {len(self.extents)} extents")
        return ((self.tag & 0xFF)
                | ((len(self.extents) - 1) << 8)
                | ((self.kind & 0x3) << 16)
                | ((self.flags & 0x7FF) << 18)
                | ((self.reserved & ((1 << 35) - 1)) << 29))

    def page_count(self):
        return sum(extent.pages for extent in self.extents)


@dataclass
class PageOperation:
    channel: int
    word: int
    status: int
    tag: int
    offset: int


# ----------------------------------------------------------------------------
# Page address walk
# ----------------------------------------------------------------------------

def channel_of(address):
    slot = address & 0x7
    return 2 * (slot & 0x3) + (slot >> 2)


def slot_of_channel(channel):
    return (channel >> 1) | ((channel & 1) << 2)


def page_operation_word(address, kind, flags):
    """Channel word of one page, with subop_id and generation left zero."""
    plane = (address >> 3) & 0x1
    die = (address >> 4) & 0x3
    row = address >> 6
    return ((plane << 14)
            | (die << 15)
            | (row << 17)
            | ((kind & 0x3) << 51)
            | ((flags & 0x7FF) << 53))


def completion_word(tag, code, fail_offset):
    return (tag & 0xFF) | ((code & 0xFF) << 8) | ((fail_offset & 0xFFFF) << 16)


def return_word(subop_id, generation, status, channel):
    return ((subop_id & 0x3FF)
            | ((generation & 0xF) << 10)
            | ((status & 0xFF) << 14)
            | ((channel & 0x7) << 22))


def spurious_info(subop_id, generation, channel):
    return (1 << 31) | ((channel & 0x7) << 14) | ((generation & 0xF) << 10) | (subop_id & 0x3FF)


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class WinchCsaModel:
    """Ports and registers of the block, one accepted command at a time.

    Every page is assumed to be returned once with its status, so the
    counters hold the state after the block has gone idle.
    """

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.issued = 0
        self.retired = 0
        self.spurious_count = 0
        self.completed = 0
        self.error = 0
        self.control = 0
        self.operations = [[] for _ in range(CHANNELS)]
        self.issue_order = []

    def axi_reset(self):
        # CONTROL, ERROR and the counters sit in the core domain
        pass

    def write_control(self, data, strobe):
        if strobe & 0x1:
            self.control = (self.control & ~CONTROL_PAUSE) | (data & CONTROL_PAUSE)
        if strobe & 0x2:
            self.control = (self.control & ~CHANNEL_PAUSE) | (data & CHANNEL_PAUSE)
        return self.control

    def read_control(self):
        return self.control

    def paused_channels(self):
        return (self.control & CHANNEL_PAUSE) >> 8

    def stall_point(self, first, taken):
        """Operations each channel has taken when issue stalls on a paused channel.

        Issue runs through the operations from `first` in walk order, with
        `taken` operations already taken on each channel. The paused
        channels take nothing and each fills its queue, and issue stops at
        the first operation for a paused channel whose queue is full.
        Returns the count taken by each channel and the issue index of the
        operation that waits.
        """
        paused = self.paused_channels()
        counts = list(taken)
        queued = [0] * CHANNELS
        for index in range(first, len(self.issue_order)):
            channel = self.issue_order[index]
            if paused >> channel & 1:
                if queued[channel] == QUEUE_DEPTH:
                    return counts, index
                queued[channel] += 1
            else:
                counts[channel] += 1
        raise ModelError("issue does not stall on a paused channel")

    def command(self, command):
        """Walk one command and return its completion word."""
        offset = 0
        code = 0
        fail_offset = NO_FAILURE
        for extent in command.extents:
            if offset >= PAGE_LIMIT:
                # extents after the last issued page are taken and dropped
                if extent.tag_echo != command.tag:
                    raise ModelError("tag echo of a dropped extent is not specified")
                continue
            if extent.tag_echo != command.tag:
                self.error |= ERROR_EXT_TAG
            for page in range(extent.pages):
                if offset >= PAGE_LIMIT:
                    break
                address = (extent.start + page) & ADDRESS_MASK
                status = command.statuses.get(offset, 0) & 0xFF
                operation = PageOperation(
                    channel=channel_of(address),
                    word=page_operation_word(address, command.kind, command.flags),
                    status=status,
                    tag=command.tag,
                    offset=offset)
                self.operations[operation.channel].append(operation)
                self.issue_order.append(operation.channel)
                self.issued += 1
                self.retired += 1
                code = max(code, status)
                if status != 0:
                    fail_offset = min(fail_offset, offset)
                offset += 1
        if command.page_count() > PAGE_LIMIT:
            self.error |= ERROR_LENGTH
            code = LENGTH_CODE
            fail_offset = min(fail_offset, PAGE_LIMIT - 1)
        if code != 0:
            self.error |= ERROR_CPL_ERROR
        self.completed += 1
        return completion_word(command.tag, code, fail_offset)

    def spurious(self, count=1):
        self.spurious_count += count
        if count:
            self.error |= ERROR_SPURIOUS

    def clear_error(self, mask):
        self.error &= ~mask

    def write_error(self, data, strobe):
        # A completion accepted at the edge of the clear sets its bit again,
        # so a caller applies such a clear before the command.
        if strobe & 0x1:
            self.error &= ~(data & ERROR_BITS)
        return self.error

    def read_error(self):
        return self.error

    def counters(self):
        return {
            "issued": self.issued & 0xFFFFFFFF,
            "retired": self.retired & 0xFFFFFFFF,
            "spurious_count": self.spurious_count & 0xFFFFFFFF,
            "completed": self.completed & 0xFFFFFFFF,
            "error": self.error,
        }
