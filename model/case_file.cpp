#include "case_file.hpp"

#include <fstream>
#include <memory>
#include <set>
#include <sstream>
#include <stdexcept>

#include "core.hpp"

namespace {

struct ParseError : std::runtime_error {
    ParseError(int at, const std::string &message) : std::runtime_error(message), line(at) {}
    int line;
};

struct Expectation {
    int line;
    std::string kind;
    std::vector<long> values;
};

struct MapLine {
    int line;
    int window;
    int slot;
    int tile;
};

struct CaseFile {
    bool has_variant = false;
    bool has_thresholds = false;
    Variant variant;
    Thresholds thresholds{0, 0, 0, 0, 0};
    LinearizationTables tables;
    CrossingData crossing;
    std::vector<MapLine> map_lines;
    std::vector<Expectation> expectations;
};

long parse_number(const std::string &text, long low, long high, const char *field, int line)
{
    if (text.empty() || text.size() > 9 || text.find_first_not_of("0123456789") != std::string::npos)
        throw ParseError(line, std::string("bad number '") + text + "' for " + field);
    long value = std::stol(text);
    if (value < low || value > high)
        throw ParseError(line, std::string(field) + " " + text + " is outside " + std::to_string(low) + " to " +
                                   std::to_string(high));
    return value;
}

void need_fields(const std::vector<std::string> &fields, size_t count, int line)
{
    if (fields.size() != count)
        throw ParseError(line, "wrong field count for '" + fields[0] + "', need " + std::to_string(count - 1) +
                                   ", got " + std::to_string(fields.size() - 1));
}

void parse_line(CaseFile &file, std::vector<std::string> fields, int line, std::set<std::string> &given)
{
    const std::string &keyword = fields[0];

    // Each item may be given once
    auto once = [&](const std::string &key) {
        if (!given.insert(key).second)
            throw ParseError(line, key + " given twice");
    };

    if (keyword == "variant") {
        need_fields(fields, 4, line);
        once("variant");
        int candidates = parse_number(fields[1], 1, position_count, "K", line);
        int map_slots = parse_number(fields[2], 1, max_map_slots, "S", line);
        int two_electron = parse_number(fields[3], 0, 1, "TWO_ELECTRON", line);
        std::string reason;
        if (!variant_supported(candidates, map_slots, reason))
            throw ParseError(line, reason);
        file.variant = {"case", candidates, map_slots, two_electron == 1};
        file.has_variant = true;
    } else if (keyword == "threshold") {
        need_fields(fields, 6, line);
        once("threshold");
        file.thresholds.cluster = parse_number(fields[1], 0, 8191, "CLUSTER", line);
        file.thresholds.electron = parse_number(fields[2], 0, 8191, "ELECTRON", line);
        file.thresholds.hit = parse_number(fields[3], 0, 1023, "HIT", line);
        file.thresholds.ring_count = parse_number(fields[4], 0, 63, "RING", line);
        file.thresholds.ring_block = parse_number(fields[5], 0, 63, "RINGBLOCK", line);
    } else if (keyword == "lin") {
        need_fields(fields, 4, line);
        int channel = parse_number(fields[1], 0, tower_count - 1, "CH", line);
        int code = parse_number(fields[2], 0, 255, "CODE", line);
        int value = parse_number(fields[3], 0, 511, "VALUE", line);
        once("lin " + std::to_string(channel) + " " + std::to_string(code));
        file.tables.set(channel, code, value);
    } else if (keyword == "tower") {
        need_fields(fields, 4, line);
        int row = parse_number(fields[1], 0, tower_rows - 1, "R", line);
        int column = parse_number(fields[2], 0, tower_columns - 1, "C", line);
        int code = parse_number(fields[3], 0, 255, "CODE", line);
        once("tower " + std::to_string(row) + " " + std::to_string(column));
        file.crossing.towers[row * tower_columns + column] = static_cast<uint8_t>(code);
    } else if (keyword == "tile") {
        need_fields(fields, 4, line);
        int row = parse_number(fields[1], 0, tile_rows - 1, "R", line);
        int column = parse_number(fields[2], 0, tile_columns - 1, "C", line);
        int hits = parse_number(fields[3], 0, 15, "HITS", line);
        once("tile " + std::to_string(row) + " " + std::to_string(column));
        file.crossing.tiles[row * tile_columns + column] = static_cast<uint8_t>(hits);
    } else if (keyword == "map") {
        need_fields(fields, 4, line);
        int window = parse_number(fields[1], 0, window_count - 1, "W", line);
        int slot = parse_number(fields[2], 0, max_map_slots - 1, "S", line);
        int tile = parse_number(fields[3], 0, 127, "TILE", line);
        once("map " + std::to_string(window) + " " + std::to_string(slot));
        file.map_lines.push_back({line, window, slot, tile});
    } else if (keyword == "expect") {
        if (fields.size() < 2)
            throw ParseError(line, "'expect' needs a kind");
        if (!file.has_variant)
            throw ParseError(line, "expectation before 'variant'");
        const std::string kind = fields[1];
        Expectation expectation{line, kind, {}};
        fields.erase(fields.begin());
        if (kind == "ncand") {
            need_fields(fields, 2, line);
            expectation.values = {parse_number(fields[1], 0, position_count, "N", line)};
        } else if (kind == "cand") {
            need_fields(fields, 7, line);
            expectation.values = {parse_number(fields[1], 0, position_count - 1, "K", line),
                                  parse_number(fields[2], 0, window_count - 1, "WINDOW", line),
                                  parse_number(fields[3], 0, 8191, "ENERGY", line),
                                  parse_number(fields[4], 0, 1023, "HIT", line),
                                  parse_number(fields[5], 0, 63, "RING", line),
                                  parse_number(fields[6], 0, 1, "ELECTRON", line)};
        } else if (kind == "ecount") {
            need_fields(fields, 2, line);
            expectation.values = {parse_number(fields[1], 0, 3, "N", line)};
        } else if (kind == "flag") {
            need_fields(fields, 3, line);
            expectation.values = {parse_number(fields[1], 0, tile_count - 1, "TILE", line),
                                  parse_number(fields[2], 0, 1, "VALUE", line)};
        } else if (kind == "lane") {
            need_fields(fields, 4, line);
            expectation.values = {parse_number(fields[1], 0, 999999999, "P", line),
                                  parse_number(fields[2], 0, lane_count - 1, "LANE", line),
                                  parse_number(fields[3], 0, cycles_per_crossing - 1, "CYCLE", line)};
        } else {
            throw ParseError(line, "unknown expectation '" + kind + "'");
        }
        file.expectations.push_back(expectation);
    } else {
        throw ParseError(line, "unknown keyword '" + keyword + "'");
    }
}

std::unique_ptr<CaseFile> parse_case(std::istream &in)
{
    auto file = std::make_unique<CaseFile>();
    std::set<std::string> given;
    std::string text;
    int line = 0;

    while (std::getline(in, text)) {
        ++line;
        size_t hash = text.find('#');
        if (hash != std::string::npos)
            text.erase(hash);

        std::istringstream words(text);
        std::vector<std::string> fields;
        for (std::string word; words >> word;)
            fields.push_back(word);
        if (!fields.empty())
            parse_line(*file, fields, line, given);
    }

    if (!file->has_variant)
        throw ParseError(line, "no 'variant' line");
    if (file->expectations.empty())
        throw ParseError(line, "no expectations");

    // Map slots are known to exist only once the variant is read
    for (const MapLine &entry : file->map_lines)
        if (entry.slot >= file->variant.map_slots)
            throw ParseError(entry.line, "S " + std::to_string(entry.slot) + " is outside 0 to " +
                                             std::to_string(file->variant.map_slots - 1));
    return file;
}

std::string join(const std::vector<long> &values, size_t first)
{
    std::string text;
    for (size_t i = first; i < values.size(); ++i)
        text += (i == first ? "" : " ") + std::to_string(values[i]);
    return text;
}

}  // namespace

void check_case_file(const std::string &path, std::ostream &out, std::ostream &err, CheckTally &tally)
{
    std::ifstream in(path);
    if (!in) {
        err << path << ": error: cannot open\n";
        ++tally.errors;
        return;
    }

    std::unique_ptr<CaseFile> file;
    try {
        file = parse_case(in);
    } catch (const ParseError &error) {
        err << path << ":" << error.line << ": error: " << error.what() << "\n";
        ++tally.errors;
        return;
    }

    GatherMap map(file->variant.map_slots);
    for (const MapLine &entry : file->map_lines)
        map.set(entry.window, entry.slot, static_cast<uint8_t>(0x80 | entry.tile));
    CoreResult result = run_core(file->variant, file->thresholds, file->tables, map, file->crossing);

    for (const Expectation &expectation : file->expectations) {
        const std::vector<long> &values = expectation.values;
        std::string label = expectation.kind;
        std::string expected = join(values, 0);
        std::string got;

        if (expectation.kind == "ncand") {
            got = std::to_string(result.valid_count);
        } else if (expectation.kind == "ecount") {
            got = std::to_string(result.electron_count);
        } else if (expectation.kind == "cand") {
            const Candidate &candidate = result.positions[values[0]];
            label += " " + std::to_string(values[0]);
            expected = join(values, 1);
            if (candidate.valid)
                got = std::to_string(candidate.window) + " " + std::to_string(candidate.energy) + " " +
                      std::to_string(candidate.hit) + " " + std::to_string(candidate.ring) + " " +
                      std::to_string(candidate.electron ? 1 : 0);
            else
                got = "invalid";
        } else if (expectation.kind == "flag") {
            label += " " + std::to_string(values[0]);
            expected = join(values, 1);
            got = result.ring_flags[values[0]] ? "1" : "0";
        } else {
            label += " " + std::to_string(values[0]);
            expected = join(values, 1);
            long lookups = static_cast<long>(file->variant.candidates) * file->variant.map_slots;
            if (values[0] < lookups) {
                LaneSlot place = lookup_lane(static_cast<int>(values[0]));
                got = std::to_string(place.lane) + " " + std::to_string(place.cycle);
            } else {
                got = "none (K x S = " + std::to_string(lookups) + ")";
            }
        }

        bool pass = expected == got;
        out << (pass ? "PASS " : "FAIL ") << path << ":" << expectation.line << " " << label << " expected "
            << expected << " got " << got << "\n";
        ++(pass ? tally.passed : tally.failed);
    }
}
