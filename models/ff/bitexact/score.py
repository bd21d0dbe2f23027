# Tree scorer

from dataclasses import dataclass, field

from ..formats import TREE_BASE, to_signed

NUM_TREES = 64
NODES = 31
LEAVES = 32


@dataclass
class Tree:
    nodes: list = field(default_factory=lambda: [(0, 0)] * NODES)    # (feature, threshold)
    leaves: list = field(default_factory=lambda: [0] * LEAVES)


def empty_forest():
    return [Tree() for _ in range(NUM_TREES)]


def tree_leaf(tree, features):
    i = 0
    for depth in range(5):
        feature, threshold = tree.nodes[(1 << depth) - 1 + i]
        go_right = (features[feature] >> 1) >= threshold
        i = 2 * i + int(go_right)
    return i


def grade_sum(features, forest):
    return sum(tree.leaves[tree_leaf(tree, features)] for tree in forest)


def grade(total):
    return total >> 6


def default_forest():
    """Chi-square ladders in trees 0 to 31 and class and layer trees in 32 to 63."""
    forest = []
    for t in range(32):
        feature = 4 + t % 3
        step = 1 << (t >> 2)
        tree = Tree()
        tree.nodes = [(feature, step * (2 * i + 1) * (1 << (4 - depth)))
                      for depth in range(5) for i in range(1 << depth)]
        tree.leaves = [-2 * j for j in range(LEAVES)]
        forest.append(tree)
    for t in range(32, 64):
        tree = Tree()
        tree.nodes = [(7, 15360 if t < 48 else 6656)] * NODES
        tree.leaves = [0] * 31 + [24]
        forest.append(tree)
    return forest


def forest_writes(forest):
    writes = []
    for t, tree in enumerate(forest):
        for n, (feature, threshold) in enumerate(tree.nodes):
            writes.append((TREE_BASE + 64 * t + n, (feature << 16) | (threshold & 0x7FFF)))
        for j, value in enumerate(tree.leaves):
            writes.append((TREE_BASE + 64 * t + 32 + j, value & 0xFF))
    return writes


def forest_from_writes(writes, forest=None):
    forest = forest if forest is not None else empty_forest()
    for address, data in writes:
        offset = address - TREE_BASE
        if not 0 <= offset < 0x1000:
            continue
        tree = forest[offset >> 6]
        slot = offset & 63
        if slot < 31:
            nodes = list(tree.nodes)
            nodes[slot] = ((data >> 16) & 7, to_signed(data, 15))
            tree.nodes = nodes
        elif slot >= 32:
            leaves = list(tree.leaves)
            leaves[slot - 32] = to_signed(data, 8)
            tree.leaves = leaves
    return forest
