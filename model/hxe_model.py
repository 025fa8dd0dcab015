MASK32 = 0xFFFFFFFF

NODES = 8192
PEERS = 8
LIST_ENTRIES = 512
MAP_SETS = 256
MAP_WAYS = 4
HALO_ROWS = 512
MAX_ROWS_PER_PACKET = 7
PACKET_TYPE = 0x01

# ROW CONTENTS

def hash32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def row_word(key, index):
    return hash32(key ^ (((index + 1) * 0x9E3779B9) & MASK32))


def row_data(key):
    """512-bit row for a fabric row address or a received global ID."""
    data = 0
    for index in range(16):
        data |= row_word(key, index) << (32 * index)
    return data


# SEND LISTS

def entry(node, mask, last=False):
    assert 0 <= node < NODES and 0 <= mask < 256
    return node | (mask << 13) | (int(last) << 21)


def entry_fields(word):
    return word & 0x1FFF, (word >> 13) & 0xFF, (word >> 21) & 1


class SendModel:
    """Send-list buffers, sent bits of the current epoch and the packet rules."""

    def __init__(self):
        self.buffers = [[0] * LIST_ENTRIES for _ in range(2)]
        self.sent = [0] * NODES
        self.node_base = 0
        self.row_base = 0
        self.chip_id = 0

    def write_list(self, buffer, first_entry, entries):
        assert first_entry % 16 == 0 and len(entries) % 16 == 0
        assert first_entry + len(entries) <= LIST_ENTRIES
        self.buffers[buffer][first_entry:first_entry + len(entries)] = list(entries)

    def new_epoch(self):
        self.sent = [0] * NODES

    def walk(self, buffer):
        """Run one batch; gives (node, surviving mask) for every entry walked."""
        walked = []
        for word in self.buffers[buffer]:
            node, mask, last = entry_fields(word)
            surviving = mask & ~self.sent[node] & 0xFF
            self.sent[node] |= mask
            walked.append((node, surviving))
            if last:
                break
        return walked

    @staticmethod
    def rows_per_peer(walked):
        rows = [[] for _ in range(PEERS)]
        for node, mask in walked:
            for peer in range(PEERS):
                if mask >> peer & 1:
                    rows[peer].append(node)
        return rows

    def packets(self, walked):
        """Packets of one batch with returns taken in read order."""
        result = []
        for peer, rows in enumerate(self.rows_per_peer(walked)):
            for start in range(0, len(rows), MAX_ROWS_PER_PACKET):
                nodes = rows[start:start + MAX_ROWS_PER_PACKET]
                result.append(self.transmit_packet(peer, nodes))
        return result

    def transmit_packet(self, peer, nodes):
        header = tx_header(len(nodes), peer, self.chip_id,
                           [(self.node_base + node) & MASK32 for node in nodes])
        flits = [header]
        for node in nodes:
            row = row_data((self.row_base + node) & MASK32)
            flits.append(row & ((1 << 256) - 1))
            flits.append(row >> 256)
        return flits


def tx_header(rows, peer, chip, ids, packet_type=PACKET_TYPE):
    word = packet_type | (rows << 8) | (peer << 12) | (chip << 16)
    header = word
    for index, global_id in enumerate(ids[:MAX_ROWS_PER_PACKET]):
        header |= (global_id & MASK32) << (32 * index + 32)
    return header


# MAPPING AND RECEIVE

def map_set(global_id):
    return (global_id ^ (global_id >> 8) ^ (global_id >> 16) ^ (global_id >> 24)) & 0xFF


def way_word(global_id, row, valid=True):
    return (global_id & MASK32) | ((row & 0x1FF) << 32) | (int(valid) << 63)


class ReceiveModel:
    """Mapping table, unpacker framing and halo cache contents."""

    EXACT = 1
    MAYBE = 2

    def __init__(self):
        self.ways = [[0] * MAP_WAYS for _ in range(MAP_SETS)]
        self.halo = {}                                    # row -> (flag, id)
        self.rx_enable = False
        self.rows_received_min = 0
        self.rows_received_max = 0
        self.packets_received = 0
        self.map_misses = 0
        self.rx_errors = 0
        self.rx_dropped = 0

    def lookup(self, global_id):
        for word in self.ways[map_set(global_id)]:
            if word >> 63 & 1 and word & MASK32 == global_id:
                return (word >> 32) & 0x1FF
        return None

    def receive(self, header, flits_sent, cut):
        """One packet as sent on the link; gives the halo row of each row written, else None.

        flits_sent counts the header. A cut packet is ended early by the sop of the
        next packet, so its rows already complete may or may not have been written.
        """
        packet_type = header & 0xFF
        count = (header >> 8) & 0xF
        ids = [(header >> (32 * index + 32)) & MASK32 for index in range(MAX_ROWS_PER_PACKET)]
        rows = [None] * MAX_ROWS_PER_PACKET
        if packet_type != PACKET_TYPE or count == 0 or count > MAX_ROWS_PER_PACKET:
            self.rx_errors += 1
            return rows
        complete_rows = min(count, (flits_sent - 1) // 2)
        if cut:
            assert flits_sent < 1 + 2 * count
            self.rx_errors += 1
        else:
            assert flits_sent == 1 + 2 * count
            self.packets_received += 1
        for index in range(complete_rows):
            if not self.rx_enable:
                if not cut:
                    self.rx_dropped += 1
                continue
            row = self.lookup(ids[index])
            if row is None:
                assert not cut, "cut packets must not miss, so that MAP_MISSES stays exact"
                self.map_misses += 1
                continue
            rows[index] = row
            self.rows_received_max += 1
            if cut:
                self.halo[row] = (self.MAYBE, ids[index])
            else:
                self.rows_received_min += 1
                self.halo[row] = (self.EXACT, ids[index])
        return rows
