"""firefinch-dfa table loader"""

import random
from collections import deque

from firefinch_model import (
    CTRL, GROUPS, HASH0_BITS, HASH1_BITS, KEY_BITS, M0_WORD, M1_WORD, ROOT_WORD, ROWS, SLOTS,
    STAGE_WORD, START_STATE_BASE, STASH_ENTRIES, STASH_WORD, bucket_word, h3, make_entry, make_key,
    table_address,
)

MAX_STATES = 2048


class PlacementError(Exception):
    pass


class Dfa:
    """Transitions that differ from the root row, plus the root row itself."""

    def __init__(self, root, transitions, states, patterns=()):
        self.root = root
        self.transitions = transitions
        self.states = states
        self.patterns = list(patterns)

    def step(self, state, byte):
        return self.transitions.get((state, byte), self.root[byte])


# Aho-Corasick automaton
def aho_corasick(patterns):
    children = [{}]
    output = [False]
    for pattern in patterns:
        node = 0
        for byte in pattern:
            if byte not in children[node]:
                children.append({})
                output.append(False)
                children[node][byte] = len(children) - 1
            node = children[node][byte]
        output[node] = True

    # failure links in breadth-first order
    fail = [0] * len(children)
    order = []
    queue = deque(children[0].values())
    while queue:
        node = queue.popleft()
        order.append(node)
        for byte, child in children[node].items():
            link = fail[node]
            while link and byte not in children[link]:
                link = fail[link]
            target = children[link].get(byte, 0)
            fail[child] = target if target != child else 0
            output[child] = output[child] or output[fail[child]]
            queue.append(child)

    root = [(children[0].get(byte, 0), 0) for byte in range(256)]
    root = [(next_state, int(output[next_state])) for next_state, _ in root]

    # Each state's row is its failure state's row overlaid with its own edges,
    # so only the bytes that differ from the root row are kept.
    rows = {0: {}}
    for node in order:
        row = dict(rows[fail[node]])
        for byte, child in children[node].items():
            row[byte] = child
        rows[node] = row
    transitions = {}
    for node, row in rows.items():
        for byte, child in row.items():
            value = (child, int(output[child]))
            if value != root[byte]:
                transitions[(node, byte)] = value
    return Dfa(root, transitions, len(children), patterns)


def pattern_dfa(seed, target_entries, pattern_count=300, alphabet=None, lengths=(4, 10),
                accept_probability=0.01):
    """Build a pattern automaton of about target_entries transitions."""
    rng = random.Random(seed)
    alphabet = alphabet or TEXT_ALPHABET
    patterns = []
    dfa = aho_corasick([])
    while len(patterns) < pattern_count:
        length = rng.randint(*lengths)
        pattern = bytes(rng.choice(alphabet) for _ in range(length))
        trial = aho_corasick(patterns + [pattern])
        if trial.states >= MAX_STATES or len(trial.transitions) > target_entries:
            break
        patterns.append(pattern)
        dfa = trial

    # Top up with random transitions when the automaton is too small.
    while len(dfa.transitions) < target_entries:
        state = rng.randrange(1, dfa.states)
        byte = rng.choice(alphabet) if rng.random() < 0.8 else rng.randrange(256)
        if (state, byte) in dfa.transitions:
            continue
        next_state = rng.randrange(dfa.states)
        accept = int(rng.random() < accept_probability)
        if (next_state, accept) == dfa.root[byte]:
            continue
        dfa.transitions[(state, byte)] = (next_state, accept)
    return dfa


TEXT_ALPHABET = bytes(range(ord("a"), ord("z") + 1)) + b" .:/-=0123456789"


class TableImage:
    """Software's copy of one partition table, placed by the loader."""

    def __init__(self, masks0, masks1):
        self.masks0 = list(masks0)
        self.masks1 = list(masks1)
        self.buckets = {}
        for way in range(2):
            for bank in range(2):
                for row in range(ROWS):
                    self.buckets[(way, bank, row)] = [0] * SLOTS
        self.stash = [0] * STASH_ENTRIES
        self.root = [0] * 256
        self.start_states = [0] * GROUPS

    def locations(self, key):
        h0 = h3(key, self.masks0)
        bank = h0 >> 8
        return (0, bank, h0 & 0xFF), (1, bank, h3(key, self.masks1))

    def used_slots(self):
        return sum(1 for bucket in self.buckets.values() for entry in bucket if entry & 1)

    def stash_used(self):
        return sum(1 for entry in self.stash if entry & 1)

    def set_root(self, dfa):
        self.root = [make_entry(0, 0, next_state, accept, 0) for next_state, accept in dfa.root]

    def writes(self):
        """AXI4-Lite write sequence for the whole table, enable last."""
        sequence = []
        for row, mask in enumerate(self.masks0):
            sequence.append((table_address(M0_WORD + row), mask))
        for row, mask in enumerate(self.masks1):
            sequence.append((table_address(M1_WORD + row), mask))

        # Staging registers keep their value, so only the slots that change
        # from the previous bucket are written.
        staged = [None] * SLOTS
        for way in range(2):
            for bank in range(2):
                for row in range(ROWS):
                    bucket = self.buckets[(way, bank, row)]
                    for slot in range(SLOTS):
                        if staged[slot] != bucket[slot]:
                            sequence.append((table_address(STAGE_WORD + slot), bucket[slot]))
                            staged[slot] = bucket[slot]
                    sequence.append((table_address(bucket_word(way, bank, row)), 0))

        for index, entry in enumerate(self.stash):
            sequence.append((table_address(STASH_WORD + index), entry))
        for byte, entry in enumerate(self.root):
            sequence.append((table_address(ROOT_WORD + byte), entry))
        for group, state in enumerate(self.start_states):
            sequence.append((START_STATE_BASE + 4 * group, state))
        sequence.append((CTRL, 1))
        return sequence


def random_masks(rng):
    masks0 = [rng.randrange(1, 1 << KEY_BITS) for _ in range(HASH0_BITS)]
    masks1 = [rng.randrange(1, 1 << KEY_BITS) for _ in range(HASH1_BITS)]
    return masks0, masks1


def cuckoo_place(image, entries, rng, max_kicks=2000):
    """Place {key: entry} into the two ways, overflowing into the stash."""
    stash_free = [index for index, entry in enumerate(image.stash) if not entry & 1]
    for key, entry in entries.items():
        current_key, current_entry = key, entry
        previous = None
        for _ in range(max_kicks):
            homes = image.locations(current_key)
            placed = False
            for home in homes:
                bucket = image.buckets[home]
                for slot in range(SLOTS):
                    if not bucket[slot] & 1:
                        bucket[slot] = current_entry
                        placed = True
                        break
                if placed:
                    break
            if placed:
                break

            # Evict a random victim, never straight back to where it came from.
            choices = [home for home in homes if home != previous] or list(homes)
            home = rng.choice(choices)
            slot = rng.randrange(SLOTS)
            bucket = image.buckets[home]
            victim = bucket[slot]
            bucket[slot] = current_entry
            current_key, current_entry = victim >> 13, victim
            previous = home
        else:
            if not stash_free:
                raise PlacementError("stash full after %d kicks" % max_kicks)
            image.stash[stash_free.pop(0)] = current_entry


def load_dfa(dfa, seed, start_states=None, attempts=20, max_kicks=500):
    """Place a DFA with fresh masks until it fits; return the image."""
    rng = random.Random(seed)
    entries = {make_key(state, byte): make_entry(state, byte, next_state, accept)
               for (state, byte), (next_state, accept) in dfa.transitions.items()}
    for _ in range(attempts):
        image = TableImage(*random_masks(rng))
        try:
            cuckoo_place(image, entries, rng, max_kicks)
        except PlacementError:
            continue
        image.set_root(dfa)
        if start_states:
            image.start_states = list(start_states)
        return image
    raise PlacementError("no masks placed %d entries" % len(entries))
