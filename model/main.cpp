#include <chrono>
#include <cstdio>
#include <filesystem>
#include <fstream>
#include <iostream>
#include <map>
#include <string>
#include <vector>

#include "case_file.hpp"
#include "core.hpp"
#include "events.hpp"
#include "trigger.hpp"

namespace {

constexpr double crossing_rate = 10e6;

int usage()
{
    std::cerr << "usage: l1t_model check FILE...\n"
                 "       l1t_model generate --variant V --crossings N --seed X --pps-period P --out DIR\n"
                 "       l1t_model rates --variant V --crossings N --seed X\n";
    return 2;
}

struct Options {
    Variant variant;
    long crossings = 0;
    uint64_t seed = 0;
    long pps_period = 10000000;
    std::string out;
};

bool parse_unsigned(const std::string &text, uint64_t limit, uint64_t &value)
{
    if (text.empty() || text.size() > 19 || text.find_first_not_of("0123456789") != std::string::npos)
        return false;
    value = std::stoull(text);
    return value <= limit;
}

// Every option is required except --pps-period, which defaults to the register reset value
bool parse_options(int argc, char **argv, bool with_output, Options &options)
{
    std::map<std::string, std::string> given;
    for (int i = 2; i < argc; i += 2) {
        std::string name = argv[i];
        bool known = name == "--variant" || name == "--crossings" || name == "--seed" ||
                     (with_output && (name == "--pps-period" || name == "--out"));
        if (!known || i + 1 >= argc || given.count(name)) {
            std::cerr << "l1t_model: bad or repeated option '" << name << "'\n";
            return false;
        }
        given[name] = argv[i + 1];
    }

    for (const char *name : {"--variant", "--crossings", "--seed"}) {
        if (!given.count(name)) {
            std::cerr << "l1t_model: missing " << name << "\n";
            return false;
        }
    }
    if (with_output && !given.count("--out")) {
        std::cerr << "l1t_model: missing --out\n";
        return false;
    }

    if (!variant_by_name(given["--variant"], options.variant)) {
        std::cerr << "l1t_model: unknown variant '" << given["--variant"] << "'\n";
        return false;
    }

    uint64_t value;
    if (!parse_unsigned(given["--crossings"], 100000000, value) || value == 0) {
        std::cerr << "l1t_model: --crossings must be 1 to 100000000\n";
        return false;
    }
    options.crossings = static_cast<long>(value);

    if (!parse_unsigned(given["--seed"], UINT64_MAX, options.seed)) {
        std::cerr << "l1t_model: --seed must be a decimal number\n";
        return false;
    }

    if (given.count("--pps-period")) {
        if (!parse_unsigned(given["--pps-period"], 0xFFFFFF, value) || value == 0) {
            std::cerr << "l1t_model: --pps-period must be 1 to 16777215\n";
            return false;
        }
        options.pps_period = static_cast<long>(value);
    }
    options.out = given["--out"];
    return true;
}

void write_config(std::ostream &out, const Thresholds &thresholds, int trigger_enable, long pps_period,
                  const LinearizationTables &tables, const GatherMap &map)
{
    auto write = [&](unsigned address, uint32_t data) {
        char line[32];
        std::snprintf(line, sizeof line, "%04X %08X\n", address, data);
        out << line;
    };

    // Thresholds and trigger registers
    write(0x0020, thresholds.cluster);
    write(0x0021, thresholds.electron);
    write(0x0022, thresholds.hit);
    write(0x0023, thresholds.ring_count);
    write(0x0024, thresholds.ring_block);
    write(0x0010, trigger_enable);
    write(0x0019, static_cast<uint32_t>(pps_period));

    // Linearization tables that differ from the identity
    for (int channel = 0; channel < tower_count; ++channel) {
        if (tables.is_identity(channel))
            continue;
        for (int x = 0; x < 128; ++x)
            write(0x4000 + 128 * channel + x,
                  tables.lookup(channel, 2 * x) | static_cast<uint32_t>(tables.lookup(channel, 2 * x + 1)) << 16);
    }

    // Full map, four slots a word
    int words = (map.map_slots() + 3) / 4;
    for (int window = 0; window < window_count; ++window) {
        for (int y = 0; y < words; ++y) {
            uint32_t data = 0;
            for (int i = 0; i < 4; ++i)
                if (4 * y + i < map.map_slots())
                    data |= static_cast<uint32_t>(map.entry(window, 4 * y + i)) << (8 * i);
            write(0xE000 + 16 * window + y, data);
        }
    }
}

int generate(const Options &options)
{
    GeneratorSettings settings;
    Thresholds thresholds;
    Random random(options.seed);
    Detector detector = make_detector(random, settings);
    GatherMap map = make_projection_map(options.variant.map_slots);

    std::error_code error;
    std::filesystem::create_directories(options.out, error);
    std::ofstream config(options.out + "/config.txt");
    std::ofstream crossings(options.out + "/crossings.txt");
    std::ofstream expect(options.out + "/expect_core.txt");
    if (error || !config || !crossings || !expect) {
        std::cerr << "l1t_model: cannot write into " << options.out << "\n";
        return 2;
    }

    write_config(config, thresholds, type_electron, options.pps_period, detector.tables, map);

    std::array<long, 4> class_count{};
    std::array<long, 4> electron_count{};
    long sync_count = 0;
    for (long a = 0; a < options.crossings; ++a) {
        // One electron, hadrons only, two electrons or background only
        Deposit deposit;
        add_background(deposit, random, settings, false);
        int roll = random.uniform(0, 99);
        int kind = roll < 34 ? 0 : roll < 49 ? 1 : roll < 64 ? 2 : 3;
        if (kind == 0) {
            add_electron_anywhere(deposit, random, settings, map);
        } else if (kind == 1) {
            int hadrons = random.uniform(1, 3);
            for (int i = 0; i < hadrons; ++i)
                add_hadron(deposit, random, settings);
        } else if (kind == 2) {
            add_electron_pair(deposit, random, settings, map);
        }

        CrossingData crossing = digitize(deposit, detector);
        if (a % options.pps_period == 0) {
            crossing = CrossingData{};
            ++sync_count;
        } else {
            ++class_count[kind];
        }
        CoreResult result = run_core(options.variant, thresholds, detector.tables, map, crossing);
        ++electron_count[result.electron_count];

        crossings << a;
        for (uint64_t payload : link_payloads(crossing)) {
            char field[16];
            std::snprintf(field, sizeof field, " %012llX", static_cast<unsigned long long>(payload));
            crossings << field;
        }
        crossings << "\n";

        expect << a << " " << result.electron_count << " " << result.valid_count;
        for (int k = 0; k < result.valid_count; ++k) {
            const Candidate &candidate = result.positions[k];
            expect << " " << candidate.window << " " << candidate.energy << " " << candidate.hit << " "
                   << candidate.ring << " " << (candidate.electron ? 1 : 0);
        }
        expect << "\n";
    }

    config.close();
    crossings.close();
    expect.close();
    if (!config || !crossings || !expect) {
        std::cerr << "l1t_model: write to " << options.out << " failed\n";
        return 2;
    }

    std::cout << "variant " << options.variant.name << ", seed " << options.seed << ", " << options.crossings
              << " crossings, PPS period " << options.pps_period << "\n"
              << "crossings: " << class_count[0] << " one electron, " << class_count[2] << " two electrons, "
              << class_count[1] << " hadrons only, " << class_count[3] << " background only, " << sync_count
              << " sync\n"
              << "electron count: " << electron_count[0] << " x 0, " << electron_count[1] << " x 1, "
              << electron_count[2] << " x 2, " << electron_count[3] << " x 3\n"
              << "calibrated channels " << detector.calibrated_channels << "\n";
    return 0;
}

bool away_from_border(const GeneratedElectron &electron)
{
    return electron.row >= 2 && electron.row <= tower_rows - 3 && electron.column >= 2 &&
           electron.column <= tower_columns - 3;
}

int rates(const Options &options)
{
    auto started = std::chrono::steady_clock::now();
    GeneratorSettings settings;
    Thresholds thresholds;
    TriggerSettings defaults;
    const Variant &variant = options.variant;
    Random random(options.seed);
    Detector detector = make_detector(random, settings);
    GatherMap map = make_projection_map(variant.map_slots);

    std::printf("variant %s (K %d, S %d, TWO_ELECTRON %d), seed %llu, %ld crossings per sample\n",
                variant.name.c_str(), variant.candidates, variant.map_slots, variant.two_electron ? 1 : 0,
                static_cast<unsigned long long>(options.seed), options.crossings);
    std::printf("thresholds: cluster %d, electron %d, hit %d, ring count %d, ring block %d\n", thresholds.cluster,
                thresholds.electron, thresholds.hit, thresholds.ring_count, thresholds.ring_block);
    std::printf("towers: occupancy %.2f, noise mean %d; tiles: occupancy %.2f, extra-hit probability %.2f\n",
                settings.tower_occupancy, settings.tower_noise_mean, settings.tile_occupancy,
                settings.tile_extra_hit);
    std::printf("hadrons: %.2f per crossing, %d to %d; electrons: %d to %d, tile fraction %.2f, 1 to %d hits\n",
                settings.hadrons_per_crossing, settings.hadron_energy_min, settings.hadron_energy_max,
                settings.electron_energy_min, settings.electron_energy_max, settings.cherenkov_tile_fraction,
                settings.cherenkov_hits_max);
    std::printf("linearization: %d of %d channels with pedestal and gain\n", detector.calibrated_channels,
                tower_count);
    std::printf("efficiency counts electrons of at least %d with the hit tower in rows and columns 2 to 9\n\n",
                thresholds.electron);

    // Background stream, run free from crossing 0, which is the sync crossing
    std::vector<TriggerInput> stream(options.crossings);
    long electron_fired = 0;
    long two_electron_fired = 0;
    for (long a = 0; a < options.crossings; ++a) {
        Deposit deposit;
        add_background(deposit, random, settings, true);
        CrossingData crossing = digitize(deposit, detector);
        if (a % defaults.pps_period == 0)
            crossing = CrossingData{};
        CoreResult result = run_core(variant, thresholds, detector.tables, map, crossing);
        stream[a].electron_count = result.electron_count;
        stream[a].has_candidate = result.valid_count > 0;
        electron_fired += result.electron_count >= 1 ? 1 : 0;
        two_electron_fired += result.electron_count >= 2 ? 1 : 0;
    }

    // Single electrons over the same background
    long electron_total = 0;
    long electron_found = 0;
    for (long a = 0; a < options.crossings; ++a) {
        Deposit deposit;
        add_background(deposit, random, settings, true);
        GeneratedElectron electron = add_electron_anywhere(deposit, random, settings, map);
        CoreResult result = run_core(variant, thresholds, detector.tables, map, digitize(deposit, detector));
        if (electron.energy < thresholds.electron || !away_from_border(electron))
            continue;
        ++electron_total;
        electron_found += result.electron_count >= 1 ? 1 : 0;
    }

    // Electron pairs, forward only
    long pair_total = 0;
    long pair_found = 0;
    for (long a = 0; variant.two_electron && a < options.crossings; ++a) {
        Deposit deposit;
        add_background(deposit, random, settings, true);
        auto pair = add_electron_pair(deposit, random, settings, map);
        CoreResult result = run_core(variant, thresholds, detector.tables, map, digitize(deposit, detector));
        bool counted = true;
        for (const GeneratedElectron &electron : pair)
            counted = counted && electron.energy >= thresholds.electron && away_from_border(electron);
        if (!counted)
            continue;
        ++pair_total;
        pair_found += result.electron_count >= 2 ? 1 : 0;
    }

    auto rate = [&](long count) { return count * crossing_rate / options.crossings / 1000.0; };
    std::printf("%-44s %8.2f %%  (%ld of %ld)\n", "electron efficiency, count >= 1",
                100.0 * electron_found / (electron_total ? electron_total : 1), electron_found, electron_total);
    if (variant.two_electron)
        std::printf("%-44s %8.2f %%  (%ld of %ld)\n", "electron pair efficiency, count >= 2",
                    100.0 * pair_found / (pair_total ? pair_total : 1), pair_found, pair_total);
    std::printf("%-44s %8.2f kHz  (%ld crossings)\n", "background electron-type rate", rate(electron_fired),
                electron_fired);
    if (variant.two_electron)
        std::printf("%-44s %8.2f kHz  (%ld crossings)\n", "background two-electron rate, count >= 2",
                    rate(two_electron_fired), two_electron_fired);

    // Trigger unit at the register defaults, with a choice of enables
    std::printf("\nfree-running trigger on the background stream, busy from dead time and rate cap only:\n"
                "prescale %d, random divider %d, match %d, dead time %d, rate cap %d in %d crossings\n",
                defaults.cluster_prescale, defaults.random_divider, defaults.random_match, defaults.dead_time,
                defaults.rate_cap_accepts, defaults.rate_cap_window);
    std::printf("%-8s %13s %13s %13s %13s %13s\n", "enable", "electron", "cluster", "random", "accept",
                "lost to busy");
    for (int enable : {0x0, 0x1, 0x4, 0x5, 0x7}) {
        TriggerSettings trigger_settings = defaults;
        trigger_settings.enable = enable;
        FreeRunningTrigger trigger(trigger_settings);
        std::array<long, 4> fired{};
        long accepted = 0;
        long lost = 0;
        for (const TriggerInput &input : stream) {
            TriggerDecision decision = trigger.step(input);
            for (int bit = 0; bit < 4; ++bit)
                fired[bit] += (decision.fired >> bit) & 1;
            accepted += decision.accept ? 1 : 0;
            lost += decision.mask != 0 && !decision.accept && !decision.vetoed ? 1 : 0;
        }
        std::printf("0x%-6X %9.2f kHz %9.2f kHz %9.2f kHz %9.2f kHz %9.2f kHz\n", enable, rate(fired[0]),
                    rate(fired[1]), rate(fired[2]), rate(accepted), rate(lost));
    }

    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
    std::printf("\nrun time %.1f s\n", seconds);
    return 0;
}

}  // namespace

int main(int argc, char **argv)
{
    if (argc < 2)
        return usage();
    std::string command = argv[1];

    if (command == "check") {
        if (argc < 3)
            return usage();
        CheckTally tally;
        for (int i = 2; i < argc; ++i)
            check_case_file(argv[i], std::cout, std::cerr, tally);

        // A file that cannot be read or parsed counts as one failure
        int failed = tally.failed + tally.errors;
        std::cout << tally.passed << " passed, " << failed << " failed\n";
        return failed == 0 ? 0 : 1;
    }

    Options options;
    if (command == "generate") {
        if (!parse_options(argc, argv, true, options))
            return usage();
        return generate(options);
    }
    if (command == "rates") {
        if (!parse_options(argc, argv, false, options))
            return usage();
        return rates(options);
    }
    return usage();
}
