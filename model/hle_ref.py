import random

# REQUEST AND SLOT FORMAT
KEY_BITS = 104
RESULT_BITS = 20
TAG_BITS = 12
INDEX_BITS = 22
STASH_SET_BITS = 8
CHANNELS = 4
SLOTS_PER_BUCKET = 2
STASH_SETS = 1 << STASH_SET_BITS
STASH_WAYS = 4
KICK_LIMIT = 32
AGE_MAX = 7
OVF_COUNT_MAX = 0xFFFF
EGRESS_ENTRIES = 32
KEY_BUFFER_ENTRIES = 64
LAT_MIN = 8
LAT_MAX = 56
LOCK_ENTRIES = 22

# OPCODES
OP_SEARCH = 0
OP_INSERT = 1
OP_DELETE = 2
OP_RESERVED = 3

# RESPONSE STATUS
MISS = 0x0
HIT = 0x1
INSERTED = 0x2
UPDATED = 0x3
KICKED = 0x4
DELETED = 0x5
ERROR = 0xF

STATUS_NAMES = {
    MISS: "MISS",
    HIT: "HIT",
    INSERTED: "INSERTED",
    UPDATED: "UPDATED",
    KICKED: "KICKED",
    DELETED: "DELETED",
    ERROR: "ERROR",
}

# HASH POLYNOMIALS AND SEEDS
CHANNEL_POLYS = (0x458029, 0x447883, 0x6489D9, 0x4404BD)
CHANNEL_SEEDS = (0x2A5F31, 0x13C6E9, 0x35B0D7, 0x0E9A4C)
STASH_POLY = 0x11B
STASH_SEED = 0x5A


# CRC, BIT-SERIAL DEFINITION
def crc_serial(key, poly, seed, width, key_bits=KEY_BITS):
    mask = (1 << width) - 1
    feedback = poly & mask
    register = seed & mask
    for bit in range(key_bits - 1, -1, -1):
        flip = ((register >> (width - 1)) ^ (key >> bit)) & 1
        register = (register << 1) & mask
        if flip:
            register ^= feedback
    return register


# CRC, MATRIX FORM
class CrcMatrix:
    """Affine form of one CRC: crc(key) = constant xor the columns of the set key bits."""

    def __init__(self, poly, seed, width, key_bits=KEY_BITS):
        self.poly = poly
        self.seed = seed
        self.width = width
        self.key_bits = key_bits
        self.constant = crc_serial(0, poly, seed, width, key_bits)
        self.columns = [
            crc_serial(1 << bit, poly, seed, width, key_bits) ^ self.constant
            for bit in range(key_bits)
        ]
        self.byte_tables = []
        for byte in range((key_bits + 7) // 8):
            table = [0] * 256
            for value in range(256):
                acc = 0
                for bit in range(8):
                    position = byte * 8 + bit
                    if (value >> bit) & 1 and position < key_bits:
                        acc ^= self.columns[position]
                table[value] = acc
            self.byte_tables.append(table)

    def __call__(self, key):
        acc = self.constant
        for table in self.byte_tables:
            acc ^= table[key & 0xFF]
            key >>= 8
        return acc

    def rows(self):
        """Output bit j as a mask over key bits, with its constant."""
        result = []
        for j in range(self.width):
            mask = 0
            for bit, column in enumerate(self.columns):
                if (column >> j) & 1:
                    mask |= 1 << bit
            result.append((mask, (self.constant >> j) & 1))
        return result


CHANNEL_CRCS = tuple(
    CrcMatrix(poly, seed, INDEX_BITS) for poly, seed in zip(CHANNEL_POLYS, CHANNEL_SEEDS)
)
STASH_CRC = CrcMatrix(STASH_POLY, STASH_SEED, STASH_SET_BITS)


def bucket_indices(key):
    return tuple(crc(key) for crc in CHANNEL_CRCS)


def stash_set(key):
    return STASH_CRC(key)


# GF(2) ARITHMETIC
def poly_mod(a, b):
    degree = b.bit_length() - 1
    while a and a.bit_length() - 1 >= degree:
        a ^= b << (a.bit_length() - 1 - degree)
    return a


def poly_mulmod(a, b, modulus):
    degree = modulus.bit_length() - 1
    result = 0
    while b:
        if b & 1:
            result ^= a
        b >>= 1
        a <<= 1
        if (a >> degree) & 1:
            a ^= modulus
    return result


def poly_gcd(a, b):
    while b:
        a, b = b, poly_mod(a, b)
    return a


def is_irreducible(poly):
    """Rabin's test: x^(2^n) = x mod p, and gcd(x^(2^(n/q)) - x, p) = 1 for every prime q of n."""
    degree = poly.bit_length() - 1
    if degree < 1:
        return False

    def x_power_two_power(k):
        value = 2
        for _ in range(k):
            value = poly_mulmod(value, value, poly)
        return value

    if x_power_two_power(degree) != poly_mod(2, poly):
        return False
    primes = [q for q in range(2, degree + 1) if degree % q == 0 and all(q % r for r in range(2, q))]
    for q in primes:
        if poly_gcd(poly, x_power_two_power(degree // q) ^ 2) != 1:
            return False
    return True


def gf2_rank(masks):
    basis = {}
    for mask in masks:
        while mask:
            top = mask.bit_length() - 1
            if top not in basis:
                basis[top] = mask
                break
            mask ^= basis[top]
    return len(basis)


def index_rows():
    """The 96 index bits (four bucket indices, then the stash set) as (mask, constant) rows."""
    rows = []
    for crc in CHANNEL_CRCS:
        rows.extend(crc.rows())
    rows.extend(STASH_CRC.rows())
    return rows


def index_rank():
    return gf2_rank(mask for mask, _ in index_rows())


# DIRECTED KEYS
def key_for_indices(indices, stash=None, rng=None):
    """A key whose bucket index in channel c is indices[c] for each given channel.

    indices maps channel to bucket index; stash, if given, fixes the stash set.
    The free key bits are drawn from rng, so repeated calls give different keys.
    """
    rng = rng or random.Random(0)
    equations = []
    rows_by_channel = [crc.rows() for crc in CHANNEL_CRCS]
    for channel, index in indices.items():
        for j, (mask, constant) in enumerate(rows_by_channel[channel]):
            equations.append((mask, ((index >> j) & 1) ^ constant))
    if stash is not None:
        for j, (mask, constant) in enumerate(STASH_CRC.rows()):
            equations.append((mask, ((stash >> j) & 1) ^ constant))

    pivots = {}
    for mask, value in equations:
        for top, (pivot_mask, pivot_value) in pivots.items():
            if (mask >> top) & 1:
                mask ^= pivot_mask
                value ^= pivot_value
        if mask == 0:
            if value:
                raise ValueError("no key has these indices")
            continue
        top = mask.bit_length() - 1
        for other, (other_mask, other_value) in list(pivots.items()):
            if (other_mask >> top) & 1:
                pivots[other] = (other_mask ^ mask, other_value ^ value)
        pivots[top] = (mask, value)

    key = rng.getrandbits(KEY_BITS)
    for top in pivots:
        key &= ~(1 << top)
    for top, (mask, value) in pivots.items():
        parity = bin(key & mask & ~(1 << top)).count("1") & 1
        if parity ^ value:
            key |= 1 << top
    return key


def keys_for_bucket_group(count, indices, stash=None, rng=None):
    """count distinct keys that share the given bucket indices (and stash set, if given)."""
    rng = rng or random.Random(0)
    keys = []
    while len(keys) < count:
        key = key_for_indices(indices, stash, rng)
        if key not in keys:
            keys.append(key)
    return keys


# TIMING AND RATE
def pipeline_latency(latency):
    """eclk cycles from the ingress FIFO output (cycle 0) to the egress FIFO write."""
    return latency + 7


def credit_loop(latency):
    """eclk cycles from the credit taken with the request until it is back, worst phase."""
    return latency + 14


def search_fraction(latency):
    """Searches per eclk cycle with searches alone and the link always ready."""
    return min(1.0, EGRESS_ENTRIES / credit_loop(latency))


def search_rate(latency, eclk_mhz):
    """Searches per microsecond (M/s)."""
    return eclk_mhz * search_fraction(latency)


def full_rate_latency_limit():
    return EGRESS_ENTRIES - (credit_loop(0))


def key_buffer_latency_limit(spare_cycles=2):
    """Largest L for which a key buffer slot names one pass from cycle 3 to 7 + L."""
    return KEY_BUFFER_ENTRIES - 5 - spare_cycles


def insert_entry_cycles(latency, kicks=0):
    """Cycles from one allocation of a lock entry to the next, for an insert.

    Every pass reads all four channels and inserts alternate with bubbles. The
    write is sent at 9 + L, or at 11 + L when L is even, since the bank is then
    written at 9 + L by the insert two slots behind. A kick task is taken two
    cycles after the previous write has been sent.
    """
    send_wait = 2 if latency % 2 == 0 else 0
    return 2 * latency + 10 + send_wait + kicks * (latency + 11 + send_wait)


def insert_rate(latency, eclk_mhz, entries=LOCK_ENTRIES, kicks=0):
    """Inserts per microsecond (M/s) that the lock entries allow.

    Each insert also takes two pass slots when its write shares no bubble, and
    stash set conflicts cost more, so this is an upper bound.
    """
    return eclk_mhz * entries / insert_entry_cycles(latency, kicks)


def same_polynomial_excess(load, buckets=1 << INDEX_BITS, slots=CHANNELS * SLOTS_PER_BUCKET):
    """Expected keys with no bucket slot when all channels share one polynomial.

    Keys then fall into 2^22 classes that share all four buckets, so each class has
    exactly eight slots. The count per class is Poisson with mean load x 8.
    """
    mean = load * slots
    excess = 0.0
    term = pow(2.718281828459045, -mean)
    for count in range(1, 200):
        term *= mean / count
        if count > slots:
            excess += (count - slots) * term
    return excess * buckets


# TABLE WITH ONE PLACEMENT
class Table:
    """The table with one concrete placement, applied one request at a time.

    A kick chain runs to its end inside the request that starts it. A new key
    takes the first free slot in channel order, as the RTL does. The victim is a
    candidate of the lowest age, with ties drawn by this model's generator and
    not by the RTL's LFSR, so the chains differ from the RTL's. A bench checks
    the RTL against Scoreboard and uses Table for placement studies.
    """

    def __init__(self, seed=1, kick_limit=KICK_LIMIT, hash_function=None):
        self.rng = random.Random(seed)
        self.kick_limit = kick_limit
        self.hash = hash_function or bucket_indices
        self.buckets = {}
        self.stash = {}
        self.contents = {}
        self.location = {}
        self.ovf_flag = False
        self.ovf_count = 0
        self.ovf_key = 0
        self.ovf_result = 0
        self.kicks = 0
        self.stash_writes = 0
        self.board = Scoreboard()

    def __contains__(self, key):
        return key in self.contents

    def __len__(self):
        return len(self.contents)

    def allowed(self, op, key, result=0):
        """The answers the RTL may give to this request (see Scoreboard)."""
        return self.board.allowed(op, key, result)

    # REQUESTS
    def request(self, op, key, result=0):
        if op == OP_SEARCH:
            return self.search(key)
        if op == OP_INSERT:
            return self.insert(key, result)
        if op == OP_DELETE:
            return self.delete(key)
        return (ERROR, 0)

    def search(self, key):
        if key in self.contents:
            return (HIT, self.contents[key])
        return (MISS, 0)

    def insert(self, key, result):
        result &= (1 << RESULT_BITS) - 1
        self.board.apply(OP_INSERT, key, result)
        if key in self.contents:
            old = self.contents[key]
            self.contents[key] = result
            return (UPDATED, old)

        self.contents[key] = result
        for channel, index in enumerate(self.hash(key)):
            slots = self._bucket(channel, index)
            for slot in range(SLOTS_PER_BUCKET):
                if slots[slot] is None:
                    self._place(key, ("bucket", channel, index, slot), 0)
                    return (INSERTED, 0)

        self._kick_chain(key)
        return (KICKED, 0)

    def delete(self, key):
        self.board.apply(OP_DELETE, key)
        if key not in self.contents:
            return (MISS, 0)
        result = self.contents.pop(key)
        self._clear(self.location.pop(key))
        return (DELETED, result)

    def clear_overflow(self):
        self.ovf_flag = False
        self.ovf_count = 0
        self.ovf_key = 0
        self.ovf_result = 0

    def stash_used(self):
        return sum(1 for ways in self.stash.values() for way in ways if way is not None)

    # PLACEMENT
    def _bucket(self, channel, index):
        return self.buckets.setdefault((channel, index), [None] * SLOTS_PER_BUCKET)

    def _place(self, key, place, age):
        if place[0] == "bucket":
            _, channel, index, slot = place
            self._bucket(channel, index)[slot] = (key, age)
        else:
            _, number, way = place
            self.stash.setdefault(number, [None] * STASH_WAYS)[way] = (key, age)
        self.location[key] = place

    def _clear(self, place):
        if place[0] == "bucket":
            _, channel, index, slot = place
            self._bucket(channel, index)[slot] = None
        else:
            _, number, way = place
            self.stash[number][way] = None

    def _pick_victim(self, indices, skip):
        candidates = []
        for channel, index in enumerate(indices):
            if channel == skip:
                continue
            for slot, (resident, age) in enumerate(self._bucket(channel, index)):
                candidates.append((age, channel, index, slot))
        youngest = min(age for age, _, _, _ in candidates)
        return self.rng.choice([c for c in candidates if c[0] == youngest])[1:]

    def _kick_chain(self, key):
        # The new key takes the victim's slot, and the victim is the first key to
        # move. A moving key never goes back to the bucket it was taken from.
        channel, index, slot = self._pick_victim(self.hash(key), None)
        victim, age = self._bucket(channel, index)[slot]
        self._place(key, ("bucket", channel, index, slot), 0)
        came_from = channel

        for kick in range(1, self.kick_limit + 1):
            self.kicks += 1
            age = min(age + 1, AGE_MAX)
            victim_indices = self.hash(victim)
            for channel, index in enumerate(victim_indices):
                if channel == came_from:
                    continue
                slots = self._bucket(channel, index)
                for slot in range(SLOTS_PER_BUCKET):
                    if slots[slot] is None:
                        self._place(victim, ("bucket", channel, index, slot), age)
                        return
            if kick == self.kick_limit:
                break
            channel, index, slot = self._pick_victim(victim_indices, came_from)
            displaced, displaced_age = self._bucket(channel, index)[slot]
            self._place(victim, ("bucket", channel, index, slot), age)
            victim, age = displaced, displaced_age
            came_from = channel

        number = stash_set(victim)
        ways = self.stash.setdefault(number, [None] * STASH_WAYS)
        for way in range(STASH_WAYS):
            if ways[way] is None:
                self.stash_writes += 1
                self._place(victim, ("stash", number, way), age)
                return
        self._drop(victim)

    def _drop(self, victim):
        result = self.contents.pop(victim)
        self.location.pop(victim, None)
        if not self.ovf_flag:
            self.ovf_key = victim
            self.ovf_result = result
        self.ovf_flag = True
        self.ovf_count = min(self.ovf_count + 1, OVF_COUNT_MAX)


# SCOREBOARD
ABSENT = None


class Scoreboard:
    """Allowed link responses, for checking the RTL.

    Each key has a set of possible states, a result or ABSENT. A key is certain
    after every insert or delete of it. It becomes uncertain in two ways only: a
    kick chain may have dropped it at a full stash set, or a link reset discarded
    the responses of requests on it. Status INSERTED is always allowed for a new
    key, and KICKED only where each of its four buckets has at least two other
    stored keys hashing to it, and every two, three or four of its buckets at
    least four, six or eight, since they cannot be full otherwise.
    """

    def __init__(self):
        self.states = {}
        self.bucket_keys = {}
        self.marked = set()
        self.marked_per_set = {}

    # QUERIES
    def possible(self, key):
        states = set(self.states.get(key, {ABSENT}))
        if self.may_be_dropped(key):
            states.add(ABSENT)
        return states

    def allowed(self, op, key, result=0):
        if op == OP_RESERVED:
            return {(ERROR, 0)}
        outcomes = set()
        for state in self.possible(key):
            if op == OP_SEARCH:
                outcomes.add((MISS, 0) if state is ABSENT else (HIT, state))
            elif op == OP_INSERT:
                if state is ABSENT:
                    outcomes.add((INSERTED, 0))
                    if self.crowded(key):
                        outcomes.add((KICKED, 0))
                else:
                    outcomes.add((UPDATED, state))
            elif op == OP_DELETE:
                outcomes.add((MISS, 0) if state is ABSENT else (DELETED, state))
        return outcomes

    def crowded(self, key):
        """The key's four buckets can all be full of other stored keys.

        That needs, for every group of its buckets, at least two other stored keys
        per bucket that hash into the group (Hall's condition on the slots).
        """
        groups = []
        for channel, index in enumerate(bucket_indices(key)):
            groups.append(self.bucket_keys.get((channel, index), set()) - {key})
        for subset in range(1, 1 << CHANNELS):
            chosen = [groups[c] for c in range(CHANNELS) if (subset >> c) & 1]
            if len(set().union(*chosen)) < SLOTS_PER_BUCKET * len(chosen):
                return False
        return True

    def may_be_dropped(self, key):
        """A key can be a chain's last victim only while crowded, and only when its
        stash set can hold four other keys that chains have reached."""
        if key not in self.marked:
            return False
        return self.marked_per_set.get(stash_set(key), 0) > STASH_WAYS

    def overflow_possible(self):
        return any(count > STASH_WAYS for count in self.marked_per_set.values())

    def certain(self, key):
        return len(self.possible(key)) == 1

    # UPDATES
    def apply(self, op, key, result=0, observed=None):
        """Apply one request after allowed(); observed, if given, is the RTL's answer."""
        result &= (1 << RESULT_BITS) - 1
        if op == OP_INSERT:
            self._set(key, {result})
            self._mark_reach(key)
        elif op == OP_DELETE:
            self._set(key, {ABSENT})
        elif op == OP_SEARCH and observed is not None:
            status, value = observed
            self._set(key, {ABSENT} if status == MISS else {value})

    def check(self, op, key, result, status, value):
        """Compare one RTL response and apply the request. Returns the allowed set on a mismatch, else None."""
        outcomes = self.allowed(op, key, result)
        if (status, value) not in outcomes:
            return outcomes
        self.apply(op, key, result, (status, value))
        return None

    def drop(self, key):
        """A drop seen in the overflow registers."""
        self._set(key, {ABSENT})

    def link_reset(self, pending):
        """Requests taken whose responses a link reset discarded.

        A prefix of them, in order, acted on the table. The prefix is unknown, so
        each key may be left in the state after any number of its own requests.
        """
        per_key = {}
        for op, key, result in pending:
            per_key.setdefault(key, []).append((op, result & ((1 << RESULT_BITS) - 1)))
        for key, requests in per_key.items():
            states = self.possible(key)
            current = set(states)
            for op, result in requests:
                if op == OP_INSERT:
                    current = {result}
                elif op == OP_DELETE:
                    current = {ABSENT}
                states |= current
            self._set(key, states)
            if any(op == OP_INSERT for op, _ in requests):
                self._mark_reach(key)

    def reset(self):
        """Engine reset, with the bucket memories cleared by the system as after power-up."""
        self.__init__()

    # INDEX
    def _set(self, key, states):
        was_stored = any(state is not ABSENT for state in self.states.get(key, {ABSENT}))
        stored = any(state is not ABSENT for state in states)
        if states == {ABSENT}:
            self.states.pop(key, None)
        else:
            self.states[key] = set(states)
        if stored and not was_stored:
            for channel, index in enumerate(bucket_indices(key)):
                self.bucket_keys.setdefault((channel, index), set()).add(key)
        elif was_stored and not stored:
            for channel, index in enumerate(bucket_indices(key)):
                self.bucket_keys[(channel, index)].discard(key)
            if key in self.marked:
                self.marked.discard(key)
                self.marked_per_set[stash_set(key)] -= 1

    def _mark_reach(self, key):
        # Mark every stored key that a chain could reach while it is crowded,
        # walking only through buckets that can be full. These are the only keys
        # that can end in the stash. Marks stay while the key is stored, since a
        # chain may still run after the request that started it.
        seen_buckets = set()
        seen_keys = {key}
        frontier = [key]
        while frontier:
            current = frontier.pop()
            if current not in self.marked and self.crowded(current):
                self.marked.add(current)
                number = stash_set(current)
                self.marked_per_set[number] = self.marked_per_set.get(number, 0) + 1
            for channel, index in enumerate(bucket_indices(current)):
                if (channel, index) in seen_buckets:
                    continue
                seen_buckets.add((channel, index))
                residents = self.bucket_keys.get((channel, index), set())
                if len(residents) < SLOTS_PER_BUCKET:
                    continue
                for resident in residents:
                    if resident not in seen_keys:
                        seen_keys.add(resident)
                        frontier.append(resident)
