// The macro models report every access here, and the gate probes of the tile clock test every pulse, so that
// the testbench can check them without naming anything inside the design. Macro instances keep their names
// in the synthesized and routed netlists, so the same report comes from RTL and from netlists.
package clu_tb_probes;

int cycle_now = 0;                  // testbench cycle, set at every falling edge of clk

typedef struct {
    int cyc;                        // the clock edge that ends this cycle
    int memory;                     // noise tables 0 to 7, energy memories 8 and 9
    bit write;
    bit unknown;                    // a strobe or the address is unknown
    int address;
} access_t;

// Simulations of netlists fill variables without an initial value at random, so every count starts from one.
access_t accesses[$];
int      memories_found[10] = '{default: 0};
int      gate_pulses[64] = '{default: 0};   // label gate of tile t at t, its snapshot gate at 32 + t
int      gates_found[64] = '{default: 0};
int      gate_wrong_edge[64] = '{default: 0};  // pulses that began while the gate's input clock was low
string   strange_names[$];

// Number in brackets after key in an instance path, or -1
function automatic int index_after(string path, string key);
    int value;
    int found;
    found = -1;
    for (int i = 0; i + key.len() <= path.len(); i++)
        if (path.substr(i, i + key.len() - 1) == key) begin
            found = i + key.len();
            break;
        end
    if (found < 0 || found >= path.len() || path.getc(found) < "0" || path.getc(found) > "9")
        return -1;
    value = 0;
    for (int i = found; i < path.len() && path.getc(i) >= "0" && path.getc(i) <= "9"; i++)
        value = 10 * value + (path.getc(i) - "0");
    return value;
endfunction

function automatic bit contains(string path, string key);
    for (int i = 0; i + key.len() <= path.len(); i++)
        if (path.substr(i, i + key.len() - 1) == key)
            return 1'b1;
    return 1'b0;
endfunction

// Memory number of a macro model instance, from its path, or -1
function automatic int memory_index(string path);
    int number;
    number = index_after(path, "g_table[");
    if (contains(path, "u_noise_bank") && number >= 0 && number < 8) begin
        memories_found[number]++;
        return number;
    end
    number = index_after(path, "g_memory[");
    if (contains(path, "u_energy_store") && number >= 0 && number < 2) begin
        memories_found[8 + number]++;
        return 8 + number;
    end
    strange_names.push_back(path);
    return -1;
endfunction

function automatic void note_access(int memory, logic ce, logic we, int address, bit address_unknown);
    access_t access;
    if (memory < 0)
        return;
    access.cyc = cycle_now;
    access.memory = memory;
    access.write = we === 1'b1;
    access.unknown = ce !== 1'b1 || $isunknown(we) || address_unknown;
    access.address = address;
    accesses.push_back(access);
endfunction

// Gate number of a clock gate cell, from its path, or -1
function automatic int gate_index(string path);
    int row;
    int tile;
    row = index_after(path, "g_tile_row[");
    tile = index_after(path, "g_tile[");
    if (row >= 0 && row < 8 && tile >= 0 && tile < 4) begin
        int gate;
        gate = 4 * row + tile + (contains(path, "u_snapshot_gate") ? 32 : 0);
        gates_found[gate]++;
        return gate;
    end
    strange_names.push_back(path);
    return -1;
endfunction

endpackage
