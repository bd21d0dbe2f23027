# Track allocation and output frames

from ..formats import TRACKS_PER_LINK, nodata_frame, output_frame


def allocate(tracks):
    """tracks: objects with sector, grade_sum and order. Returns ([link0, link1], dropped)."""
    def ranked(items):
        return sorted(items, key=lambda t: (-t.grade_sum, t.order))

    lists = [ranked([t for t in tracks if t.sector < 2]), ranked([t for t in tracks if t.sector >= 2])]
    kept = [lst[:TRACKS_PER_LINK] for lst in lists]
    overflow = [lst[TRACKS_PER_LINK:] for lst in lists]
    dropped = []
    for link in (0, 1):
        other = 1 - link
        room = max(0, TRACKS_PER_LINK - len(kept[other]))
        kept[other] = kept[other] + overflow[link][:room]
        dropped += overflow[link][room:]
    return [ranked(kept[0]), ranked(kept[1])], dropped


def event_frames(event_number, sector_empty, links, summary):
    """Both output frames of a processed event."""
    frames = []
    graded = len(links[0]) + len(links[1]) + summary["dropped"]
    for link in (0, 1):
        frames.append(output_frame(link, event_number, False, sector_empty,
                                   [t.track for t in links[link]], summary["truncated"],
                                   summary["not_fitted"], summary["dropped"] > 0,
                                   summary["capped"], graded))
    return frames


def nodata_frames(event_number):
    return [nodata_frame(0, event_number), nodata_frame(1, event_number)]
