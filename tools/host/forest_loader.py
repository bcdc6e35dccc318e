"""Forest loading."""

from model import forest as forest_module
from model.forest import BANK_STRIDE, FOREST_BASE, NUM_SPLITS, NUM_TREES, TREE_STRIDE

from .registers import BusError

BUILD = 0x0001
FOREST_SELECT = 0x0012
TREE_NODES = 2 * NUM_SPLITS + 1


class ForestError(Exception):
    pass


def bank_addresses(bank):
    return [FOREST_BASE + BANK_STRIDE * bank + TREE_STRIDE * tree + node
            for tree in range(NUM_TREES) for node in range(1, TREE_NODES + 1)]


def scorer_features(client):
    return client.read(BUILD) & 0xF


def read_forest(client, bank):
    words = client.read_many(bank_addresses(bank))
    forest = forest_module.Forest()
    for address, word in zip(bank_addresses(bank), words):
        offset = address - FOREST_BASE - BANK_STRIDE * bank
        forest_module.write_node(forest, offset // TREE_STRIDE, offset % TREE_STRIDE, word)
    return forest


def settled_bank(client):
    # Repeat the select of the bank that FOREST_SELECT reads. It is acknowledged only once no
    # switch is pending, so table writes after it meet a settled active bank.
    bank = client.read(FOREST_SELECT) & 1
    try:
        client.write(FOREST_SELECT, bank)
    except BusError:
        raise ForestError(f"the select of bank {bank} is still pending, because the processing "
                          "domain is in reset or sees no events") from None
    return bank


def select_bank(client, bank, attempts, log):
    for attempt in range(1, attempts + 1):
        try:
            client.write(FOREST_SELECT, bank)
            break
        except BusError:
            log(f"load-forest: select of bank {bank} not acknowledged, attempt {attempt} of {attempts}")
    else:
        raise ForestError(f"bank {bank} was not selected after {attempts} attempts")
    active = client.read(FOREST_SELECT) & 1
    if active != bank:
        raise ForestError(f"FOREST_SELECT reads bank {active} after selecting bank {bank}")
    return active


def load_forest(client, forest, bank=None, select=True, select_attempts=4, log=print):
    try:
        forest_module.check(forest)
        forest_module.check_features(forest)
    except ValueError as error:
        raise ForestError(f"{error}, so no table was written") from None

    # check the feature count against the build
    nf = scorer_features(client)
    try:
        forest_module.check_scorer(forest, nf)
    except ValueError as error:
        raise ForestError(f"{error} (BUILD bits 3:0), so no table was written") from None
    log(f"load-forest: scorer has {nf} features, the forest needs {forest.features}")

    # choose the inactive bank
    active = settled_bank(client)
    target = 1 - active if bank is None else bank
    log(f"load-forest: bank {active} active, loading bank {target}")
    if target == active:
        raise ForestError(f"bank {target} is active, and the board refuses table writes to it")

    # write and read back
    words = forest_module.to_register_words(forest, target)
    client.write_many(words)
    log(f"load-forest: wrote {len(words)} words")
    readback = client.read_many(address for address, _ in words)
    differences = [(address, written, read) for (address, written), read in zip(words, readback) if written != read]
    if differences:
        shown = ", ".join(f"0x{address:04x} wrote 0x{written:08x} read 0x{read:08x}"
                          for address, written, read in differences[:4])
        raise ForestError(f"{len(differences)} words read back differently: {shown}")
    log(f"load-forest: read back {len(readback)} words, all equal")

    if not select:
        return active
    active = select_bank(client, target, select_attempts, log)
    log(f"load-forest: bank {active} active")
    return active
