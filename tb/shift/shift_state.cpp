// ============================================================================
// shift_state.cpp  Initial, deposited and recorded state of every element
// ============================================================================

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <string>
#include <unordered_map>

#include "verilated.h"
#include "verilated_syms.h"

namespace {

// Name of the public state variable in every state element model
const char* const STATE_VARIABLE = "state";

std::string plusarg(const char* name) {
    std::string prefix = std::string("+") + name + "=";
    std::string match = Verilated::threadContextp()->commandArgsPlusMatch(prefix.c_str() + 1);
    if (match.rfind(prefix, 0) != 0) {
        return "";
    }
    return match.substr(prefix.size());
}

// FNV-1a of the path, mixed with the seed
bool random_bit(const std::string& path, uint64_t seed) {
    uint64_t hash = 1469598103934665603ULL ^ (seed * 0x9E3779B97F4A7C15ULL);
    for (char character : path) {
        hash ^= static_cast<unsigned char>(character);
        hash *= 1099511628211ULL;
    }
    hash ^= hash >> 29;
    hash *= 0xBF58476D1CE4E5B9ULL;
    hash ^= hash >> 32;
    return (hash & 1) != 0;
}

// Calls action(path, value) for the state variable of every element
template <typename Action>
long each_state(Action action) {
    long count = 0;
    const VerilatedScopeNameMap* scopes = Verilated::threadContextp()->scopeNameMap();
    for (const auto& scope : *scopes) {
        VerilatedVarNameMap* variables = scope.second->varsp();
        if (!variables) {
            continue;
        }
        auto found = variables->find(STATE_VARIABLE);
        if (found == variables->end()) {
            continue;
        }
        action(std::string(scope.first), static_cast<CData*>(found->second.datap()));
        count++;
    }
    return count;
}

void fail(const std::string& text) {
    std::printf("FAIL %s\n", text.c_str());
    std::exit(1);
}

}  // namespace

// ----------------------------------------------------------------------------
// DPI functions
// ----------------------------------------------------------------------------
// Sets every element from +state_in, or else from +state_seed, inverted
// under +state_invert.
extern "C" void shift_state_start() {
    std::string deposit_name = plusarg("state_in");
    if (!deposit_name.empty()) {
        std::unordered_map<std::string, int> values;
        std::ifstream input(deposit_name);
        if (!input) {
            fail("cannot read " + deposit_name);
        }
        std::string path;
        int value;
        while (input >> path >> value) {
            values[path] = value;
        }
        long count = each_state([&](const std::string& name, CData* data) {
            auto found = values.find(name);
            if (found == values.end()) {
                fail("no deposited value for " + name);
            }
            *data = found->second ? 1 : 0;
        });
        if (count != static_cast<long>(values.size())) {
            fail("the deposit holds " + std::to_string(values.size()) + " elements, the design "
                 + std::to_string(count));
        }
        std::printf("state deposited: %ld elements\n", count);
        return;
    }

    std::string seed_text = plusarg("state_seed");
    uint64_t seed = seed_text.empty() ? 1 : std::strtoull(seed_text.c_str(), nullptr, 10);
    bool invert = !plusarg("state_invert").empty();
    long count = each_state([&](const std::string& name, CData* data) {
        *data = random_bit(name, seed) != invert ? 1 : 0;
    });
    if (count == 0) {
        fail("the design has no state element");
    }
    std::printf("state randomized: %ld elements\n", count);
}

// Writes every element's value to +state_out
extern "C" void shift_state_record() {
    std::string record_name = plusarg("state_out");
    if (record_name.empty()) {
        return;
    }
    std::ofstream record(record_name);
    if (!record) {
        fail("cannot write " + record_name);
    }
    long count = each_state([&](const std::string& name, CData* data) {
        record << name << ' ' << (*data ? 1 : 0) << '\n';
    });
    std::printf("state recorded: %ld elements\n", count);
}
