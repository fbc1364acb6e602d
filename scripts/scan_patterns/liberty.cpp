#include <algorithm>
#include <cctype>
#include <fstream>
#include <sstream>

#include "model.h"

namespace {

// TOKENS
struct Lexer {
  std::string text;
  size_t at = 0;
  std::string path;

  int line() const { return 1 + (int)std::count(text.begin(), text.begin() + at, '\n'); }

  [[noreturn]] void fail(const std::string &message) const {
    throw Error(path + ":" + std::to_string(line()) + ": " + message);
  }

  void skip() {
    while (at < text.size()) {
      char c = text[at];
      if (c == '\\' && at + 1 < text.size() && (text[at + 1] == '\n' || text[at + 1] == '\r')) {
        at += 2;
      } else if (std::isspace((unsigned char)c)) {
        at++;
      } else if (c == '/' && at + 1 < text.size() && text[at + 1] == '*') {
        size_t end = text.find("*/", at + 2);
        if (end == std::string::npos) fail("unterminated comment");
        at = end + 2;
      } else if (c == '/' && at + 1 < text.size() && text[at + 1] == '/') {
        while (at < text.size() && text[at] != '\n') at++;
      } else {
        break;
      }
    }
  }

  // A word, a quoted string (quotes removed) or one punctuation character.
  std::string next(bool *quoted = nullptr) {
    skip();
    if (quoted) *quoted = false;
    if (at >= text.size()) return "";
    char c = text[at];
    if (c == '"') {
      size_t end = at + 1;
      std::string value;
      while (end < text.size() && text[end] != '"') {
        if (text[end] == '\\' && end + 1 < text.size() && (text[end + 1] == '\n' || text[end + 1] == '\r')) {
          end += 2;
          continue;
        }
        value += text[end++];
      }
      if (end >= text.size()) fail("unterminated string");
      at = end + 1;
      if (quoted) *quoted = true;
      return value;
    }
    if (std::string("(){}:;,").find(c) != std::string::npos) {
      at++;
      return std::string(1, c);
    }
    size_t start = at;
    while (at < text.size()) {
      char d = text[at];
      if (std::isspace((unsigned char)d) || std::string("(){}:;,\"").find(d) != std::string::npos) break;
      at++;
    }
    return text.substr(start, at - start);
  }

  // Whether the next token starts on a new line, for attributes that end without a semicolon.
  bool newline_ahead() const {
    for (size_t i = at; i < text.size(); i++) {
      char c = text[i];
      if (c == '\\' && i + 1 < text.size() && (text[i + 1] == '\n' || text[i + 1] == '\r')) {
        i++;
      } else if (c == '\n') {
        return true;
      } else if (!std::isspace((unsigned char)c)) {
        return false;
      }
    }
    return true;
  }

  std::string peek() {
    size_t saved = at;
    std::string token = next();
    at = saved;
    return token;
  }

  void expect(const std::string &token) {
    std::string got = next();
    if (got != token) fail("expected '" + token + "', found '" + got + "'");
  }
};

// GROUPS
// Only the groups that carry pins and functions are kept; timing and power tables are read
// and dropped.
struct Group {
  std::string kind;
  std::vector<std::string> args;
  std::vector<std::pair<std::string, std::string>> attributes;
  std::vector<Group> groups;

  std::string attribute(const std::string &name) const {
    for (auto &item : attributes)
      if (item.first == name) return item.second;
    return "";
  }
};

bool kept(const std::string &kind) {
  return kind == "library" || kind == "cell" || kind == "pin" || kind == "bus" || kind == "type" ||
         kind == "ff" || kind == "latch" || kind == "statetable" || kind == "pg_pin";
}

void read_body(Lexer &lexer, Group &group);

void read_statement(Lexer &lexer, Group &parent) {
  std::string name = lexer.next();
  if (name.empty()) lexer.fail("unexpected end of file");
  std::string separator = lexer.next();
  if (separator == ":") {
    std::string value;
    bool quoted = false;
    for (;;) {
      std::string token = lexer.next(&quoted);
      if (token.empty()) lexer.fail("unexpected end of file in attribute " + name);
      if (token == ";" && !quoted) break;
      if (!value.empty()) value += " ";
      value += token;
      // The macros' Liberty ends some attributes at the line's end without a semicolon.
      std::string after = lexer.peek();
      if (after == "}" || (after != ";" && lexer.newline_ahead())) break;
    }
    parent.attributes.push_back({name, value});
    return;
  }
  if (separator != "(") lexer.fail("expected ':' or '(' after " + name);
  Group group;
  group.kind = name;
  std::string current;
  for (;;) {
    bool quoted = false;
    std::string token = lexer.next(&quoted);
    if (token.empty()) lexer.fail("unexpected end of file in " + name);
    if (!quoted && token == ")") break;
    if (!quoted && token == ",") {
      group.args.push_back(current);
      current.clear();
      continue;
    }
    if (!current.empty()) current += " ";
    current += token;
  }
  if (!current.empty()) group.args.push_back(current);
  std::string after = lexer.peek();
  if (after == "{") {
    lexer.next();
    read_body(lexer, group);
    if (kept(group.kind)) parent.groups.push_back(std::move(group));
  } else {
    if (after == ";") lexer.next();
    std::string joined;
    for (auto &arg : group.args) joined += (joined.empty() ? "" : ",") + arg;
    parent.attributes.push_back({name, joined});
  }
}

void read_body(Lexer &lexer, Group &group) {
  for (;;) {
    std::string token = lexer.peek();
    if (token.empty()) lexer.fail("unexpected end of file in group " + group.kind);
    if (token == "}") {
      lexer.next();
      return;
    }
    if (token == ";") {
      lexer.next();
      continue;
    }
    read_statement(lexer, group);
  }
}

struct BusType {
  int from = 0, to = 0;
};

}  // namespace

// LIBRARY
std::map<std::string, LibertyCell> read_liberty(const std::vector<std::string> &paths) {
  std::map<std::string, LibertyCell> cells;
  for (auto &path : paths) {
    std::ifstream file(path);
    if (!file) throw Error("cannot read Liberty file " + path);
    std::stringstream buffer;
    buffer << file.rdbuf();
    Lexer lexer{buffer.str(), 0, path};
    Group root;
    read_statement(lexer, root);
    if (root.groups.size() != 1 || root.groups[0].kind != "library") throw Error(path + ": no library group");
    const Group &library = root.groups[0];

    std::map<std::string, BusType> bus_types;
    auto add_types = [&](const Group &scope) {
      for (auto &group : scope.groups) {
        if (group.kind != "type" || group.args.empty()) continue;
        BusType type;
        type.from = std::stoi(group.attribute("bit_from"));
        type.to = std::stoi(group.attribute("bit_to"));
        bus_types[group.args[0]] = type;
      }
    };
    add_types(library);

    for (auto &group : library.groups) {
      if (group.kind != "cell" || group.args.empty()) continue;
      LibertyCell cell;
      cell.name = group.args[0];
      add_types(group);
      for (auto &member : group.groups) {
        if (member.kind == "ff" || member.kind == "latch" || member.kind == "statetable") cell.sequential = true;
        if (member.kind == "pin") {
          for (auto &name : member.args) {
            LibertyPin pin{name, member.attribute("direction"), member.attribute("function")};
            if (pin.direction == "internal") continue;
            cell.pins.push_back(pin);
          }
        } else if (member.kind == "bus") {
          std::string type_name = member.attribute("bus_type");
          auto type = bus_types.find(type_name);
          if (type == bus_types.end()) throw Error(path + ": bus " + member.args[0] + " of " + cell.name +
                                                   " has unknown bus_type " + type_name);
          int low = std::min(type->second.from, type->second.to);
          int high = std::max(type->second.from, type->second.to);
          for (int bit = low; bit <= high; bit++)
            cell.pins.push_back({member.args[0] + "[" + std::to_string(bit) + "]", member.attribute("direction"), ""});
        }
      }
      cells[cell.name] = cell;
    }
  }
  return cells;
}

// FUNCTIONS
// Precedence, highest first: postfix ' and prefix !, then ^, then * & and juxtaposition,
// then + and |.
namespace {

struct FunctionParser {
  const std::string &text;
  const std::vector<std::string> &inputs;
  size_t at = 0;
  std::vector<int> code;

  [[noreturn]] void fail(const std::string &message) {
    throw Error("function \"" + text + "\": " + message);
  }
  void skip() {
    while (at < text.size() && std::isspace((unsigned char)text[at])) at++;
  }
  void parse_or() {
    parse_and();
    for (;;) {
      skip();
      if (at < text.size() && (text[at] == '+' || text[at] == '|')) {
        at++;
        parse_and();
        code.push_back(OP_OR);
      } else {
        return;
      }
    }
  }
  bool starts_operand() {
    skip();
    if (at >= text.size()) return false;
    char c = text[at];
    return c == '(' || c == '!' || std::isalnum((unsigned char)c) || c == '_';
  }
  void parse_and() {
    parse_xor();
    for (;;) {
      skip();
      if (at < text.size() && (text[at] == '*' || text[at] == '&')) {
        at++;
        parse_xor();
        code.push_back(OP_AND);
      } else if (starts_operand()) {
        parse_xor();
        code.push_back(OP_AND);
      } else {
        return;
      }
    }
  }
  void parse_xor() {
    parse_unary();
    for (;;) {
      skip();
      if (at < text.size() && text[at] == '^') {
        at++;
        parse_unary();
        code.push_back(OP_XOR);
      } else {
        return;
      }
    }
  }
  void parse_unary() {
    skip();
    if (at >= text.size()) fail("operand missing");
    if (text[at] == '!') {
      at++;
      parse_unary();
      code.push_back(OP_NOT);
    } else if (text[at] == '(') {
      at++;
      parse_or();
      skip();
      if (at >= text.size() || text[at] != ')') fail("')' missing");
      at++;
    } else {
      size_t start = at;
      while (at < text.size() && (std::isalnum((unsigned char)text[at]) || text[at] == '_')) at++;
      std::string name = text.substr(start, at - start);
      if (name.empty()) fail("unexpected character");
      if (name == "0") {
        code.push_back(OP_ZERO);
      } else if (name == "1") {
        code.push_back(OP_ONE);
      } else {
        auto it = std::find(inputs.begin(), inputs.end(), name);
        if (it == inputs.end()) fail("unknown input " + name);
        code.push_back((int)(it - inputs.begin()));
      }
    }
    skip();
    while (at < text.size() && text[at] == '\'') {
      at++;
      code.push_back(OP_NOT);
      skip();
    }
  }
};

}  // namespace

std::vector<int> compile_function(const std::string &text, const std::vector<std::string> &inputs) {
  FunctionParser parser{text, inputs};
  parser.parse_or();
  parser.skip();
  if (parser.at != text.size()) parser.fail("text left after the expression");
  int depth = 0, deepest = 0;
  for (int op : parser.code) {
    if (op >= 0 || op == OP_ZERO || op == OP_ONE) deepest = std::max(deepest, ++depth);
    else if (op != OP_NOT) depth--;
  }
  if (deepest > 32) parser.fail("too deep for the evaluator");
  return parser.code;
}

V run_function(const std::vector<int> &program, const V *inputs) {
  V stack[32];
  int top = 0;
  for (int op : program) {
    switch (op) {
      case OP_ZERO: stack[top++] = v_const(0); break;
      case OP_ONE: stack[top++] = v_const(1); break;
      case OP_NOT: stack[top - 1] = v_not(stack[top - 1]); break;
      case OP_AND: top--; stack[top - 1] = v_and(stack[top - 1], stack[top]); break;
      case OP_OR: top--; stack[top - 1] = v_or(stack[top - 1], stack[top]); break;
      case OP_XOR: top--; stack[top - 1] = v_xor(stack[top - 1], stack[top]); break;
      default: stack[top++] = inputs[op]; break;
    }
  }
  return stack[0];
}
