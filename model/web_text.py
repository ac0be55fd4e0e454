# -----------------------------------------------------------------------------
# web_text.py : deterministic synthetic web content
# -----------------------------------------------------------------------------
"""Synthetic HTML, CSS, JavaScript and prose for the encoder.

Every byte carries a class (markup, style, script or prose), which the
encoder uses as its block split. The share of fresh tokens (numbers, colours,
identifiers and rare words) sets how much of the output stays literal.
"""
import random

MARKUP, STYLE, SCRIPT, PROSE = 0, 1, 2, 3

TAGS = ["div", "span", "a", "p", "li", "ul", "section", "article", "header", "footer", "nav", "img", "button",
        "input", "label", "table", "tr", "td", "h2", "h3", "em", "strong"]
ATTRIBUTES = ["class", "id", "href", "title", "data-index", "aria-label", "role", "style", "src", "alt",
              "data-target", "tabindex"]
PROPERTIES = ["margin", "padding", "color", "background", "border", "font-size", "line-height", "width",
              "height", "display", "position", "top", "left", "opacity", "z-index", "transition"]
KEYWORDS = ["function", "return", "var", "const", "let", "if", "else", "for", "while", "new", "this",
            "document", "window", "null", "true", "false", "typeof", "async", "await"]
WORDS = ["the", "of", "and", "to", "in", "is", "for", "on", "with", "as", "page", "content", "update", "value",
         "result", "search", "menu", "item", "list", "user", "account", "order", "price", "product", "review",
         "service", "network", "engine", "data", "stream", "block", "window", "image", "video", "player",
         "comment", "share", "login", "cart", "shipping", "delivery", "weather", "today", "news", "report",
         "market", "travel", "hotel", "music", "sport", "team", "season", "score", "history", "science"]
FOREIGN = ["Größe", "Straße", "café", "naïve", "résumé", "über", "façade", "jalapeño", "smørrebrød", "Ελλάδα",
           "Привет", "спасибо", "日本語", "東京", "한국어", "中文", "العربية", "עברית", "हिन्दी", "ไทย"]


class WebText:
    def __init__(self, seed, fresh=0.35):
        self.random = random.Random(seed)
        self.fresh = fresh
        self.out = bytearray()
        self.classes = []
        self.names = [self.identifier() for _ in range(40)]

    def emit(self, text, category):
        data = text.encode("utf-8")
        self.out.extend(data)
        self.classes.extend([category] * len(data))

    def pick(self, items):
        return items[self.random.randrange(len(items))]

    def identifier(self):
        letters = "abcdefghijklmnopqrstuvwxyz"
        return "".join(self.random.choice(letters) for _ in range(self.random.randint(3, 9)))

    def name(self):
        if self.random.random() < self.fresh:
            return self.identifier() + str(self.random.randint(0, 999))
        return self.pick(self.names)

    def number(self):
        return str(self.random.randint(0, 99999 if self.random.random() < self.fresh else 64))

    def word(self):
        roll = self.random.random()
        if roll < 0.08:
            return self.pick(FOREIGN)
        if roll < 0.08 + self.fresh * 0.5:
            return self.identifier()
        return self.pick(WORDS)

    def markup(self):
        for _ in range(self.random.randint(2, 8)):
            tag = self.pick(TAGS)
            attributes = "".join(
                f' {self.pick(ATTRIBUTES)}="{self.name()}-{self.number()}"'
                for _ in range(self.random.randint(0, 3)))
            self.emit(f"<{tag}{attributes}>", MARKUP)
            if self.random.random() < 0.6:
                self.prose(self.random.randint(2, 9))
            self.emit(f"</{tag}>\n", MARKUP)

    def style(self):
        for _ in range(self.random.randint(1, 5)):
            self.emit(f".{self.name()} {{\n", STYLE)
            for _ in range(self.random.randint(1, 5)):
                value = (f"#{self.random.randrange(1 << 24):06x}" if self.random.random() < 0.3
                         else f"{self.number()}px")
                self.emit(f"  {self.pick(PROPERTIES)}: {value};\n", STYLE)
            self.emit("}\n", STYLE)

    def script(self):
        for _ in range(self.random.randint(1, 4)):
            name = self.name()
            self.emit(f"function {name}({self.name()}, {self.name()}) {{\n", SCRIPT)
            for _ in range(self.random.randint(1, 5)):
                self.emit(f"  {self.pick(KEYWORDS)} {self.name()} = {self.name()}[{self.number()}]"
                          f" + {self.number()};\n", SCRIPT)
            self.emit(f"  return {self.name()};\n}}\n", SCRIPT)

    def prose(self, words=None):
        count = words or self.random.randint(8, 40)
        text = " ".join(self.word() for _ in range(count))
        self.emit(text[:1].upper() + text[1:] + ". ", PROSE)

    def generate(self, size):
        sections = [self.markup, self.style, self.script, self.prose]
        while len(self.out) < size:
            self.pick(sections)()
        return bytes(self.out[:size]), self.classes[:size]


def web_text(seed, size, fresh=0.35):
    """size bytes of web content and the class of each byte."""
    return WebText(seed, fresh).generate(size)
